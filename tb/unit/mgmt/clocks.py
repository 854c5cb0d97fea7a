# Clock constraints for the out-of-context run of dpf_mgmt, a third above the device clocks
ctx.addClock("clk", 133.3)
ctx.addClock("spi_sclk", 33.3)
