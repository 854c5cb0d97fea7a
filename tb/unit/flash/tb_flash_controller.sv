// Flash controller unit testbench

`timescale 1ns / 1ps

module tb_flash_controller;

  import boot_model::*;

  localparam int TIMEOUT_BITS = 14;

  logic        clk = 1'b0;
  logic        rst;
  logic        address_write;
  logic        command_write;
  logic        status_write;
  logic        buffer_write;
  logic        buffer_read;
  logic [5:0]  buffer_index;
  logic [31:0] write_data;
  logic [23:0] flash_address;
  logic [31:0] status;
  logic [23:0] jedec_id;
  logic [31:0] buffer_data;
  logic        busy;
  wire         flash_cs_n;
  wire         flash_sck;
  wire         flash_mosi;
  wire  [3:0]  dq;
  int          passed = 0;
  int          failed = 0;
  longint      cycle = 0;

  assign dq[0] = flash_mosi;
  assign dq[2] = 1'b1;
  assign dq[3] = 1'b1;
  pullup (dq[1]);

  flash_controller #(
    .TIMEOUT_BITS (TIMEOUT_BITS)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .address_write (address_write),
    .command_write (command_write),
    .status_write  (status_write),
    .buffer_write  (buffer_write),
    .buffer_read   (buffer_read),
    .buffer_index  (buffer_index),
    .write_data    (write_data),
    .flash_address (flash_address),
    .status        (status),
    .jedec_id      (jedec_id),
    .buffer_data   (buffer_data),
    .busy          (busy),
    .flash_cs_n    (flash_cs_n),
    .flash_sck     (flash_sck),
    .flash_mosi    (flash_mosi),
    .flash_miso    (dq[1])
  );

  flash_model #(
    .PAGE_PROGRAM_US (8.0),
    .SECTOR_ERASE_US (40.0)
  ) flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .dq   (dq)
  );

  always #5 clk = !clk;
  always @(posedge clk) cycle++;

  `include "idle_poison.svh"

  // write_data and buffer_index are random unless +poison=0 in every cycle without a
  // register strobe.
  always @(negedge clk) begin
    #2;
    if (poison != 0 && !(address_write || command_write || status_write || buffer_write || buffer_read)) begin
      logic [63:0] draw;
      draw = poison_draw();
      {buffer_index, write_data} = draw[37:0];
      poisoned++;
    end
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%0d] %s (status 0x%08h)", cycle, name, status);
    end
  endtask

  // One register access in one cycle
  task automatic access(input int kind, input logic [31:0] data, input int index = 0);
    @(negedge clk);
    write_data = data;
    buffer_index = 6'(index);
    address_write = kind == 0;
    command_write = kind == 1;
    status_write = kind == 2;
    buffer_write = kind == 3;
    buffer_read = kind == 4;
    @(negedge clk);
    {address_write, command_write, status_write, buffer_write, buffer_read} = '0;
  endtask

  localparam int ADDRESS = 0;
  localparam int COMMAND = 1;
  localparam int STATUS  = 2;
  localparam int WRITE   = 3;
  localparam int READ    = 4;

  task automatic read_buffer(input int index, output logic [31:0] data);
    access(READ, 0, index);
    data = buffer_data;
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    @(negedge clk);
    while (busy && limit < 2000000) begin
      @(negedge clk);
      limit++;
    end
  endtask

  task automatic run(input logic [2:0] command, input logic [23:0] address);
    access(ADDRESS, {8'd0, address});
    access(COMMAND, {29'd0, command});
    wait_idle();
  endtask

  task automatic reset_controller();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  // Fill the buffer with a pattern of the seed
  task automatic fill(input int seed);
    for (int i = 0; i < 64; i++) access(WRITE, 32'(seed * 32'h0101_0101 + i * 32'h0403_0201), i);
  endtask

  function automatic logic [7:0] pattern_byte(input int seed, input int offset);
    logic [31:0] word;
    word = 32'(seed * 32'h0101_0101 + (offset / 4) * 32'h0403_0201);
    return word[8 * (offset % 4) +: 8];
  endfunction

  // Cycles from a command write until busy falls, from reset at a fixed phase
  task automatic timed_erase(input longint strobe_at, input int kind, input logic [31:0] data,
                             output longint finished, output longint timed_out,
                             output logic [31:0] final_status);
    longint start;
    reset_controller();
    repeat (10) @(negedge clk);
    start = cycle;
    access(ADDRESS, 32'h0000_2000);
    access(COMMAND, 32'd3);
    finished = -1;
    timed_out = -1;
    while (busy || cycle < start + 8) begin
      @(negedge clk);
      if (status[4] && timed_out < 0) timed_out = cycle - start;
      if (strobe_at >= 0 && cycle - start == strobe_at) begin
        write_data = data;
        command_write = kind == COMMAND;
        status_write = kind == STATUS;
        @(negedge clk);
        {command_write, status_write} = '0;
        if (status[4] && timed_out < 0) timed_out = cycle - start;
      end
    end
    finished = cycle - start;
    repeat (4) @(negedge clk);
    final_status = status;
    wait_idle();
  endtask

  initial begin : main
    logic [31:0] value;
    longint ends;
    longint ends_again;
    longint event_at;
    longint unused;
    logic [31:0] final_status;
    int selects;
    int programs;
    int consistent;
    int started;
    int partial;
    int written;

    {address_write, command_write, status_write, buffer_write, buffer_read} = '0;
    write_data = '0;
    buffer_index = '0;
    rst = 1'b1;
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Reset values and read ID
    check(status == 32'd0 && flash_address == 24'd0 && flash_cs_n === 1'b1 && !busy, "reset values");
    run(3'd4, 24'd0);
    check(jedec_id == 24'hEF4018 && status[10:8] == 3'd4 && status[4:0] == 5'b00010, "read ID");

    // Program, read back unaligned, erase
    fill(1);
    run(3'd2, 24'h0010A5);
    consistent = 1;
    for (int i = 0; i < 256; i++) if (flash.read_byte(32'h1000 + i) != pattern_byte(1, i)) consistent = 0;
    check(consistent && status[4:0] == 5'b00010 && status[23:16] == 8'h00, "page program");
    run(3'd1, 24'h001080);
    consistent = 1;
    for (int i = 0; i < 64; i++) begin
      read_buffer(i, value);
      for (int b = 0; b < 4; b++)
        if (value[8 * b +: 8] != flash.read_byte(32'h1080 + 4 * i + b)) consistent = 0;
    end
    check(consistent, "read 256 bytes from an unaligned address");
    run(3'd3, 24'h001FFF);
    check(flash.read_byte(32'h1000) == 8'hFF && flash.read_byte(32'h10FF) == 8'hFF, "sector erase");

    // Protection on both edges of both regions
    selects = flash.selects;
    run(3'd2, 24'h3FFF00);
    check(status[2:0] == 3'b010, "program below the golden image accepted");
    selects = flash.selects;
    run(3'd2, 24'h400000);
    check(status[2:0] == 3'b100 && flash.selects == selects, "program of the golden image refused");
    access(STATUS, 32'h4);
    run(3'd3, 24'h7FFFFF);
    check(status[2:0] == 3'b100 && flash.selects == selects, "erase of the golden image refused");
    access(STATUS, 32'h4);
    run(3'd3, 24'hFF0000);
    check(status[2:0] == 3'b100 && flash.selects == selects, "erase of the jump table refused");
    access(STATUS, 32'h4);
    run(3'd2, 24'hFEFF00);
    check(status[2:0] == 3'b010, "program of the last user page accepted");

    // Accesses while busy
    fill(2);
    access(ADDRESS, 32'h0000_3000);
    access(COMMAND, 32'd3);
    repeat (20) @(negedge clk);
    access(COMMAND, 32'd4);
    check(status[3] && status[10:8] == 3'd3 && busy, "command while busy rejected");
    access(STATUS, 32'h8);
    access(WRITE, 32'hDEAD_BEEF, 7);
    check(status[3], "buffer write while busy rejected");
    access(STATUS, 32'h8);
    access(READ, 0, 7);
    check(status[3], "buffer read while busy rejected");
    access(ADDRESS, 32'h0000_5000);
    check(flash_address == 24'h005000, "address taken while busy");
    wait_idle();
    check(flash.last_erase_address == 32'h3000 && status[10:8] == 3'd3, "running erase kept its address");
    read_buffer(7, value);
    check(value == 32'(2 * 32'h0101_0101 + 7 * 32'h0403_0201), "buffer kept its word");

    // Command in the last busy cycle and in the first idle cycle
    // A strobe set at step s is sampled at the clock edge that ends cycle s + 1
    timed_erase(-1, 0, 0, ends, unused, final_status);
    timed_erase(-1, 0, 0, ends_again, unused, final_status);
    check(ends == ends_again, $sformatf("erase timing repeats (%0d, %0d cycles)", ends, ends_again));
    timed_erase(ends - 1, COMMAND, 32'd4, ends_again, unused, final_status);
    check(final_status[3] && final_status[10:8] == 3'd3 && ends_again == ends,
          "command in the last busy cycle rejected");
    timed_erase(ends, COMMAND, 32'd4, ends_again, unused, final_status);
    check(!final_status[3] && final_status[10:8] == 3'd4, "command in the first idle cycle taken");

    // Time-out, and a W1C of bit 4 in the cycle of its event
    flash.erase_us = 400.0;
    timed_erase(-1, 0, 0, ends, event_at, final_status);
    check(final_status[4] && !final_status[1] && event_at > 0, "time-out sets bit 4 and not bit 1");
    wait (!flash.wip);
    timed_erase(event_at - 1, STATUS, 32'h10, ends_again, unused, final_status);
    check(final_status[4], "bit 4 written in the cycle of its event stays 1");
    wait (!flash.wip);
    timed_erase(event_at, STATUS, 32'h10, ends_again, unused, final_status);
    check(!final_status[4], "bit 4 written after its event clears");
    wait (!flash.wip);
    timed_erase(event_at - 2, STATUS, 32'h10, ends_again, unused, final_status);
    check(final_status[4], "bit 4 written before its event is set again");
    wait (!flash.wip);
    flash.erase_us = 40.0;

    // A command after a time-out waits for the flash
    flash.erase_us = 200.0;
    access(ADDRESS, 32'h0000_6000);
    access(COMMAND, 32'd3);
    wait_idle();
    check(status[4], "erase of 200 us times out");
    access(STATUS, 32'h10);
    run(3'd4, 24'd0);
    check(status[4:0] == 5'b00010 && !flash.wip, "read ID after the time-out waits for the erase");
    flash.erase_us = 40.0;

    // Core reset at 80 points across a page program: CS# rises at once, the
    // page holds FF or the data byte by byte, and the next command waits
    started = 0;
    partial = 0;
    for (int offset = 0; offset < 80; offset++) begin
      run(3'd3, 24'h00A000);
      fill(offset + 3);
      programs = flash.programs;
      access(ADDRESS, 32'h0000_A000);
      access(COMMAND, 32'd2);
      repeat (offset * 110 + (offset % 7)) @(negedge clk);
      rst = 1'b1;
      @(negedge clk);
      check(flash_cs_n === 1'b1, $sformatf("CS# high in the cycle after a reset at offset %0d", offset));
      repeat (2) @(negedge clk);
      rst = 1'b0;
      @(negedge clk);
      check(status == 32'd0 && flash_address == 24'd0, "status and address 0 after a reset");
      run(3'd1, 24'h00A000);
      check(status[4:0] == 5'b00010, "read after a reset");
      consistent = 1;
      written = 0;
      for (int i = 0; i < 256; i++) begin
        value[7:0] = flash.read_byte(32'hA000 + i);
        if (value[7:0] != 8'hFF && value[7:0] != pattern_byte(offset + 3, i)) consistent = 0;
        if (value[7:0] == pattern_byte(offset + 3, i)) written++;
      end
      if (flash.programs != programs && written < 256) partial++;
      check(consistent, $sformatf("page after a reset at offset %0d holds FF or its data", offset));
      started += flash.programs - programs;
    end
    $display("tb_flash_controller: %0d of 80 cut page programs started in the flash, %0d of them partly",
             started, partial);
    check(flash.rises_sck_high == 0,
          $sformatf("CS# rose with SCK high in %0d of 80 reset cuts", flash.rises_sck_high));
    check(flash.errors == flash.rises_sck_high, "no other flash protocol error");

    $display("tb_flash_controller: %0d idle cycles with random write_data and buffer_index", poisoned);
    $display("tb_flash_controller: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("tb_flash_controller: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
