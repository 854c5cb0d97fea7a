#!/bin/sh
# Synthesize and time the management block out of context
root=$(cd "$(dirname "$0")/../../.." && pwd)
OOC_CLOCKS="$root/tb/unit/mgmt/clocks.py" exec sh "$root/flow/ooc_unit.sh" dpf_mgmt "${OUT:-$root/build/mgmt/ooc}" \
  rtl/dpf_pkg.sv rtl/common/sync2.sv rtl/mgmt/spi_slave.sv rtl/mgmt/mdio_master.sv \
  rtl/mgmt/mgmt_counters.sv rtl/mgmt/flash_spi.sv rtl/mgmt/flash_controller.sv \
  rtl/mgmt/mgmt_regs.sv rtl/mgmt/dpf_mgmt.sv
