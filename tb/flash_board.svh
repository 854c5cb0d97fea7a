// Board controller flash tasks

  import boot_model::*;

  // Flash on the configuration pins. The netlist keeps no flash_sck net.
  wire flash_sck;
`ifdef GATE_LEVEL
  assign flash_sck = 1'b0;
`else
  assign flash_sck = dut.flash_sck;
`endif

  flash_model flash (
    .sck  (flash_sck),
    .cs_n (flash_cs_n),
    .dq   (flash_dq)
  );

  // Images and their usercodes
  localparam logic [31:0] USERCODE_GOLDEN = 32'h474F_4C44;
  localparam logic [31:0] USERCODE_OLD    = 32'h4F4C_4431;
  localparam logic [31:0] USERCODE_NEW    = 32'h4E45_5732;
  localparam int          FRAMES_NEW      = 29;
  localparam logic [23:0] FLASH_JEDEC_ID  = 24'hEF4018;

  string       flash_scenario;
  bit          flash_done = 1'b1;
  int          flash_snapshots = 0;

  // Update plan: one erase or page program per step
  localparam int PLAN_ERASE   = 0;
  localparam int PLAN_PROGRAM = 1;
  int          plan_kind [64];
  int unsigned plan_address [64];
  int          plan_steps;

  // Fail the run on every protocol error that the flash model counts
  always @(flash.errors) begin
    if (flash.errors != 0) fail($sformatf("flash model: %s", flash.last_error));
  end

  // Register access, one transfer pair at a time so the lanes can share the bus
  task automatic flash_write(input logic [15:0] address, input logic [31:0] data);
    spi_acquire();
    spi_write(address, data);
    spi_release();
  endtask

  task automatic flash_read(input logic [15:0] address, output logic [31:0] data);
    spi_acquire();
    spi_read(address, data);
    spi_release();
  endtask

  // Poll FLASH_STATUS until busy clears
  task automatic flash_wait(output logic [31:0] status);
    realtime deadline;
    deadline = $realtime + 4.0 * (flash.erase_us + flash.program_us) * 1000.0 + 100000.0;
    do begin
      flash_read(REG_FLASH_STATUS, status);
      if (status[FLASH_BUSY_BIT] && $realtime > deadline) begin
        fail($sformatf("flash busy for more than %0.1f us", (deadline - $realtime) / 1000.0));
        return;
      end
      if (status[FLASH_BUSY_BIT]) #2000;
    end while (status[FLASH_BUSY_BIT]);
  endtask

  // Start a command and return its FLASH_STATUS once it has ended
  task automatic flash_start(input logic [2:0] command, input logic [23:0] address);
    flash_write(REG_FLASH_ADDRESS, {8'd0, address});
    flash_write(REG_FLASH_COMMAND, {29'd0, command});
  endtask

  task automatic flash_run(input logic [2:0] command, input logic [23:0] address,
                           output logic [31:0] status);
    flash_start(command, address);
    flash_wait(status);
  endtask

  // Require a completed command with no error flag
  task automatic flash_expect_done(input logic [31:0] status, input logic [2:0] command,
                                   input string what);
    if (status[4:0] !== 5'b00010 || status[10:8] !== command)
      fail($sformatf("%s: FLASH_STATUS 0x%08h, expected done with command %0d", what, status,
                     command));
  endtask

  // Page bytes of an image, erased beyond its end
  function automatic logic [7:0] image_byte(input int image, input int unsigned offset);
    return offset < image_bytes[image] ? image_data[image][offset] : 8'hFF;
  endfunction

  function automatic logic [31:0] image_word(input int image, input int unsigned offset);
    return {image_byte(image, offset + 3), image_byte(image, offset + 2),
            image_byte(image, offset + 1), image_byte(image, offset)};
  endfunction

  function automatic bit page_blank(input int image, input int unsigned offset);
    for (int i = 0; i < PAGE_BYTES; i++) if (image_byte(image, offset + i) != 8'hFF) return 0;
    return 1;
  endfunction

  // Fill the page buffer with 64 writes and one status command, repeated
  // when the status reports a dropped write
  task automatic flash_fill(input int image, input int unsigned offset);
    logic [7:0] answer;
    logic [31:0] unused;
    logic [31:0] status;
    spi_acquire();
    for (int attempt = 0; attempt < SPI_ATTEMPTS; attempt++) begin
      for (int word = 0; word < PAGE_BYTES / 4; word++)
        spi_transfer(SPI_WRITE, REG_FLASH_BUFFER + 16'(word), image_word(image, offset + 4 * word),
                     answer, unused);
      spi_status(status);
      if (!status[STATUS_DROPPED_BIT]) begin
        spi_release();
        return;
      end
    end
    spi_release();
    fail("page buffer writes dropped in every attempt");
  endtask

  // Read the page buffer and compare it with the flash array from an address
  task automatic flash_check_buffer(input logic [23:0] address, input string what);
    logic [31:0] word;
    logic [31:0] expected;
    int differences;
    differences = 0;
    spi_acquire();
    for (int index = 0; index < PAGE_BYTES / 4; index++) begin
      spi_read(REG_FLASH_BUFFER + 16'(index), word);
      for (int i = 0; i < 4; i++) expected[8 * i +: 8] = flash.read_byte(address + 4 * index + i);
      if (word !== expected) begin
        differences++;
        if (differences == 1)
          fail($sformatf("%s: buffer word %0d reads 0x%08h, flash holds 0x%08h", what, index,
                         word, expected));
      end
    end
    spi_release();
    if (differences > 1) fail($sformatf("%s: %0d buffer words differ", what, differences));
  endtask

  // One process runs the boot model, so that Verilator builds its code once
  // rather than once at each place that calls it. Inlined at every call, the
  // boot model made one C++ function of about 160,000 lines, whose compile
  // took most of the testbench build. Only the flash_board process asks for
  // a boot, one at a time, and the boot takes no simulated time.
  bit          boot_pending = 1'b0;
  int          boot_found;
  logic [31:0] boot_code;
  string       boot_detail;
  initial begin : boot_server
    forever begin
      wait (boot_pending);
      boot(boot_found, boot_code, boot_detail);
      boot_pending = 1'b0;
    end
  end

  // Take a snapshot as a power loss would leave the flash and boot from it
  task automatic flash_expect_boot(input int outcome, input logic [31:0] usercode,
                                   input string when);
    string state;
    string detail;
    string found_name;
    string expected_name;
    int found;
    logic [31:0] code;
    flash.take_snapshot(state);
    boot_pending = 1'b1;
    wait (!boot_pending);
    found = boot_found;
    code = boot_code;
    detail = boot_detail;
    flash_snapshots++;
    found_name = "nothing";
    if (found == BOOT_PRIMARY) found_name = "primary";
    if (found == BOOT_GOLDEN) found_name = "golden";
    expected_name = outcome == BOOT_PRIMARY ? "primary" : "golden";
    $display("[%10.3f us] flash: power lost %s, flash %s, boots %s 0x%08h (%s)",
             $realtime / 1000.0, when, state, found_name, code, detail);
    if (found != outcome || code !== usercode)
      fail($sformatf("power lost %s: expected the %s image 0x%08h", when, expected_name, usercode));
  endtask

  // Plan an update: erase the first sector first, so the old header goes at
  // once, then erase and write every other sector, then the first sector's
  // pages with the page that holds the header last
  task automatic flash_plan(input int image);
    int sectors;
    sectors = (image_bytes[image] + SECTOR_BYTES - 1) / SECTOR_BYTES;
    plan_steps = 0;
    plan_kind[plan_steps] = PLAN_ERASE;
    plan_address[plan_steps] = PRIMARY_BASE;
    plan_steps++;
    for (int sector = 1; sector < sectors; sector++) begin
      plan_kind[plan_steps] = PLAN_ERASE;
      plan_address[plan_steps] = PRIMARY_BASE + sector * SECTOR_BYTES;
      plan_steps++;
      for (int page = 0; page < SECTOR_BYTES / PAGE_BYTES; page++) begin
        if (!page_blank(image, sector * SECTOR_BYTES + page * PAGE_BYTES)) begin
          plan_kind[plan_steps] = PLAN_PROGRAM;
          plan_address[plan_steps] = PRIMARY_BASE + sector * SECTOR_BYTES + page * PAGE_BYTES;
          plan_steps++;
        end
      end
    end
    for (int page = 1; page < SECTOR_BYTES / PAGE_BYTES; page++) begin
      if (!page_blank(image, page * PAGE_BYTES)) begin
        plan_kind[plan_steps] = PLAN_PROGRAM;
        plan_address[plan_steps] = PRIMARY_BASE + page * PAGE_BYTES;
        plan_steps++;
      end
    end
    plan_kind[plan_steps] = PLAN_PROGRAM;
    plan_address[plan_steps] = PRIMARY_BASE;
    plan_steps++;
    $display("flash: update plan of %0d steps for an image of %0d bytes", plan_steps,
             image_bytes[image]);
  endtask

  // Run steps first to last. With snapshots, a power loss is modelled after
  // every step, and in the middle of the erase or program of every step
  // whose bit is set in mid_steps.
  task automatic flash_steps(input int image, input int first, input int last, input bit snapshots,
                             input logic [63:0] mid_steps);
    logic [31:0] status;
    logic [2:0] command;
    string action;
    for (int step = first; step <= last; step++) begin
      command = plan_kind[step] == PLAN_ERASE ? FLASH_ERASE : FLASH_PROGRAM;
      action = plan_kind[step] == PLAN_ERASE ? "erase" : "program";
      if (command == FLASH_PROGRAM) flash_fill(image, plan_address[step] - PRIMARY_BASE);
      flash_start(command, plan_address[step]);
      if (snapshots && mid_steps[step]) begin
        wait (flash.wip);
        #((command == FLASH_ERASE ? flash.erase_us : flash.program_us) * 500.0);
        flash_expect_boot(BOOT_GOLDEN, USERCODE_GOLDEN,
                          $sformatf("in step %0d, %s of 0x%06h", step, action, plan_address[step][23:0]));
      end
      flash_wait(status);
      flash_expect_done(status, command, $sformatf("update step %0d", step));
      if (snapshots && step < plan_steps - 1)
        flash_expect_boot(BOOT_GOLDEN, USERCODE_GOLDEN, $sformatf("after step %0d", step));
      if (snapshots && step == plan_steps - 1)
        flash_expect_boot(BOOT_PRIMARY, USERCODE_NEW, "after the last step");
    end
  endtask

  // Check the flash against the images after an update
  task automatic flash_check_images(input int primary);
    int differences;
    differences = flash.compare_image(PRIMARY_BASE, primary, 3 * SECTOR_BYTES);
    if (differences != 0) fail($sformatf("primary region differs from the image in %0d bytes", differences));
    differences = flash.compare_image(GOLDEN_BASE, IMAGE_GOLDEN, 2 * SECTOR_BYTES);
    if (differences != 0) fail($sformatf("golden image changed in %0d bytes", differences));
    differences = flash.compare_image(JUMP_COMMAND, IMAGE_JUMP, PAGE_BYTES);
    if (differences != 0) fail($sformatf("jump table changed in %0d bytes", differences));
  endtask

  // Complete update with a power loss modelled at every step and inside four
  task automatic flash_case_update();
    logic [31:0] status;
    flash_expect_boot(BOOT_PRIMARY, USERCODE_OLD, "before the update");
    flash_plan(IMAGE_NEW);
    flash_steps(IMAGE_NEW, 0, plan_steps - 1, 1, (64'd1 << (plan_steps - 1)) | 64'b111);
    flash_check_images(IMAGE_NEW);
    flash_run(FLASH_READ, PRIMARY_BASE, status);
    flash_expect_done(status, FLASH_READ, "read back the first page");
    flash_check_buffer(PRIMARY_BASE, "first page read back");
    $display("[%10.3f us] flash: update done, %0d power-loss snapshots", $realtime / 1000.0,
             flash_snapshots);
  endtask

  // Pulse the board reset and bring the board back as the board sequence does
  task automatic flash_board_reset(input string when);
    logic [31:0] value;
    spi_acquire();

    // Reset with SCK low. A reset with SCK high raises CS# before SCK falls,
    // which the controller unit testbench covers.
    if (flash_sck === 1'b1) @(negedge flash_sck);
    #1;
    $display("[%10.3f us] flash: board reset %s", $realtime / 1000.0, when);
    board_rst_n = 1'b0;

    // Let the ports take any sequence and a lost synchronization, as after a lane reset
    port_gen[0].port.open_allowance();
    port_gen[1].port.open_allowance();
    port_gen[2].port.open_allowance();
    port_gen[3].port.open_allowance();
    #100;
    if (flash_cs_n !== 1'b1 || flash.selected) fail($sformatf("flash CS# %b after a board reset", flash_cs_n));
    flash_expect_boot(BOOT_GOLDEN, USERCODE_GOLDEN, $sformatf("at the board reset %s", when));
    #900;
    board_rst_n = 1'b1;
    value = '0;
    for (int attempt = 0; attempt < 500 && !value[STATUS_READY_BIT]; attempt++) begin
      #2000;
      spi_status(value);
    end
    if (!value[STATUS_READY_BIT]) fail("core never left the board reset");
    txc_edges = 0;
    spi_write(REG_INBAND_STATUS, 32'h0000_000F);
    program_address(0, port_gen[0].address_valid, port_gen[0].address);
    program_address(1, port_gen[1].address_valid, port_gen[1].address);
    program_address(2, port_gen[2].address_valid, port_gen[2].address);
    program_address(3, port_gen[3].address_valid, port_gen[3].address);
    spi_read(REG_FLASH_STATUS, value);
    if (value !== 32'd0) fail($sformatf("FLASH_STATUS reads 0x%08h after a board reset", value));
    spi_read(REG_FLASH_ADDRESS, value);
    if (value !== 32'd0) fail($sformatf("FLASH_ADDRESS reads 0x%08h after a board reset", value));
    spi_release();
  endtask

  // Update cut by two board resets: resume after the first, restart after the second
  task automatic flash_case_board_reset();
    int step;
    int cut_bytes;
    flash_plan(IMAGE_NEW);

    // Cut in the erase of the second sector, then resume at that step
    flash_steps(IMAGE_NEW, 0, 0, 0, '0);
    step = 1;
    flash_start(FLASH_ERASE, plan_address[step]);
    wait (flash.wip);
    #(flash.erase_us * 250.0);
    flash_board_reset("in the erase of the second sector");
    if (!flash.wip) fail("the erase cut by the board reset should still run in the flash");
    flash_steps(IMAGE_NEW, 1, 4, 0, '0);
    if (flash.wip) fail("flash still busy after the resumed steps");

    // Cut a page program inside its data bytes, then restart
    step = plan_steps - 2;
    flash_steps(IMAGE_NEW, 5, step - 1, 0, '0);
    flash_fill(IMAGE_NEW, plan_address[step] - PRIMARY_BASE);
    cut_bytes = flash.refused_by_flash;
    flash_start(FLASH_PROGRAM, plan_address[step]);
    wait (flash.opcode == 8'h02 && flash.bit_count == 32 + 8 * 100 + 3);
    flash_board_reset("inside the data bytes of a page program");
    #10;
    if (flash.refused_by_flash != cut_bytes + 1 || flash.wip)
      fail("the page program cut inside a byte was started by the flash");
    flash_steps(IMAGE_NEW, 0, plan_steps - 1, 1, '0);
    flash_check_images(IMAGE_NEW);
    $display("[%10.3f us] flash: update done after two board resets", $realtime / 1000.0);
  endtask

  // Protection, command and buffer rules that the board controller can see
  task automatic flash_case_protection();
    logic [31:0] status;
    logic [31:0] value;
    int programs;
    int erases;
    int selects;
    logic [23:0] refused [7];
    logic [2:0] refused_command [7];
    refused[0] = 24'h400000;
    refused[1] = 24'h7FFF00;
    refused[2] = 24'h400000;
    refused[3] = 24'h7FF000;
    refused[4] = 24'hFF0000;
    refused[5] = 24'hFFF000;
    refused[6] = 24'hFFFF00;
    for (int i = 0; i < 7; i++) refused_command[i] = (i == 2 || i == 3 || i == 5) ? FLASH_ERASE : FLASH_PROGRAM;

    // Refused program and erase of the golden image and the jump table
    flash_fill(IMAGE_NEW, 0);
    for (int i = 0; i < 7; i++) begin
      programs = flash.programs;
      erases = flash.erases;
      selects = flash.selects;
      flash_run(refused_command[i], refused[i], status);
      if (status[4:0] !== 5'b00100)
        fail($sformatf("%s at 0x%06h: FLASH_STATUS 0x%08h, expected refused only",
                       refused_command[i] == FLASH_ERASE ? "erase" : "program", refused[i], status));
      if (flash.programs != programs || flash.erases != erases || flash.selects != selects)
        fail($sformatf("refused command at 0x%06h reached the flash", refused[i]));
      flash_write(REG_FLASH_STATUS, 32'h0000_0004);
      flash_read(REG_FLASH_STATUS, status);
      if (status[FLASH_REFUSED_BIT]) fail("FLASH_STATUS bit 2 did not clear on a write of 1");
    end
    flash_check_images(IMAGE_OLD);

    // Accepted commands on the edges of the protected regions
    flash_run(FLASH_ERASE, 24'h3FF000, status);
    flash_expect_done(status, FLASH_ERASE, "erase of the last primary sector");
    flash_run(FLASH_PROGRAM, 24'h3FFF00, status);
    flash_expect_done(status, FLASH_PROGRAM, "program of the last primary page");
    flash_run(FLASH_ERASE, 24'hFEF000, status);
    flash_expect_done(status, FLASH_ERASE, "erase of the last user sector");
    flash_run(FLASH_PROGRAM, 24'hFEFF00, status);
    flash_expect_done(status, FLASH_PROGRAM, "program of the last user page");
    if (status[23:16] !== 8'h00)
      fail($sformatf("FLASH_STATUS [23:16] 0x%02h, expected status register 1 idle", status[23:16]));
    if (flash.compare_image(24'h3FFF00, IMAGE_NEW, PAGE_BYTES) != 0 ||
        flash.compare_image(24'hFEFF00, IMAGE_NEW, PAGE_BYTES) != 0)
      fail("accepted programs did not write the buffer");

    // Reads of a protected region, unaligned, and across the end of the flash
    flash_run(FLASH_READ, 24'h400123, status);
    flash_expect_done(status, FLASH_READ, "read of the golden image");
    flash_check_buffer(24'h400123, "golden image read at 0x400123");
    flash_run(FLASH_READ, 24'hFFFFF0, status);
    flash_expect_done(status, FLASH_READ, "read across the end of the flash");
    flash_check_buffer(24'hFFFFF0, "read across the end of the flash");
    flash_run(FLASH_READ_ID, 24'h000000, status);
    flash_expect_done(status, FLASH_READ_ID, "read ID");
    flash_read(REG_FLASH_ID, value);
    if (value !== {8'd0, FLASH_JEDEC_ID}) fail($sformatf("FLASH_ID reads 0x%08h", value));

    // Command values without a command
    selects = flash.selects;
    for (int command = 5; command < 8; command++) begin
      flash_write(REG_FLASH_COMMAND, command);
      flash_read(REG_FLASH_STATUS, status);
      if (status[FLASH_BUSY_BIT]) fail($sformatf("command value %0d started a command", command));
    end
    flash_write(REG_FLASH_COMMAND, 0);
    #2000;
    if (flash.selects != selects) fail("a command value without a command reached the flash");

    // Requests while an erase runs
    flash_fill(IMAGE_NEW, 0);
    programs = flash.programs;
    flash_start(FLASH_ERASE, 24'h801000);
    wait (flash.wip);
    flash_write(REG_FLASH_COMMAND, FLASH_PROGRAM);
    flash_read(REG_FLASH_STATUS, status);
    if (status[3:0] !== 4'b1001)
      fail($sformatf("command while busy: FLASH_STATUS 0x%08h, expected busy and rejected", status));
    flash_write(REG_FLASH_STATUS, 32'h0000_0008);
    flash_write(REG_FLASH_BUFFER + 5, 32'hDEAD_BEEF);
    flash_read(REG_FLASH_STATUS, status);
    if (!status[FLASH_REJECTED_BIT]) fail("buffer write while busy not flagged");
    flash_write(REG_FLASH_STATUS, 32'h0000_0008);
    flash_read(REG_FLASH_BUFFER + 5, value);
    if (value !== 32'd0) fail($sformatf("buffer read while busy returned 0x%08h", value));
    flash_read(REG_FLASH_STATUS, status);
    if (!status[FLASH_REJECTED_BIT]) fail("buffer read while busy not flagged");
    flash_write(REG_FLASH_ADDRESS, 32'h0080_2000);
    flash_read(REG_FLASH_ADDRESS, value);
    if (value !== 32'h0080_2000) fail($sformatf("address written while busy reads 0x%08h", value));
    flash_wait(status);
    if (status[10:8] !== FLASH_ERASE || !status[FLASH_DONE_BIT] || !status[FLASH_REJECTED_BIT])
      fail($sformatf("after the busy requests FLASH_STATUS 0x%08h", status));
    if (flash.last_erase_address != 32'h801000 || flash.programs != programs)
      fail("a request while busy changed the running erase or started a program");
    flash_read(REG_FLASH_BUFFER + 5, value);
    if (value !== image_word(IMAGE_NEW, 20))
      fail($sformatf("buffer word 5 reads 0x%08h after a write while busy", value));
    flash_write(REG_FLASH_STATUS, 32'h0000_001C);
    flash_read(REG_FLASH_STATUS, status);
    if (status[4:2] !== 3'b000) fail($sformatf("FLASH_STATUS 0x%08h after clearing", status));
    $display("[%10.3f us] flash: protection and busy rules checked", $realtime / 1000.0);
  endtask

  // Load the images, then run the scenario named by +flash once the hosts start
  initial begin : flash_board
    if ($value$plusargs("flash=%s", flash_scenario)) begin
      flash_done = 1'b0;
      make_image(IMAGE_GOLDEN, 8, USERCODE_GOLDEN);
      make_image(IMAGE_OLD, 12, USERCODE_OLD);
      make_image(IMAGE_NEW, FRAMES_NEW, USERCODE_NEW);
      make_jump(IMAGE_JUMP, GOLDEN_BASE);
      flash.load_image(GOLDEN_BASE, IMAGE_GOLDEN);
      flash.load_image(JUMP_COMMAND, IMAGE_JUMP);
      flash.load_image(PRIMARY_BASE, IMAGE_OLD);
      wait (start == 1'b1);
      $display("[%10.3f us] flash: scenario %s", $realtime / 1000.0, flash_scenario);
      if (flash_scenario == "update") flash_case_update();
      else if (flash_scenario == "board_reset") flash_case_board_reset();
      else if (flash_scenario == "protection") flash_case_protection();
      else fail($sformatf("unknown flash scenario %s", flash_scenario));
      flash_done = 1'b1;
    end
  end
