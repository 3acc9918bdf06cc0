// Testbench of the flash controller, keyed reboot and MDIO masters of the host unit.
// The host unit runs alone and every access goes through its SPI register bus. One
// case runs per simulation, chosen by +test=NAME, and the run ends with $fatal on any
// error of the testbench or of the flash and PHY models.
`timescale 1ns / 1ps

module tb_flash;
  import cac_pkg::*;

  localparam logic [15:0] FLASH_ADDRESS = 16'h0030;
  localparam logic [15:0] FLASH_COMMAND = 16'h0031;
  localparam logic [15:0] FLASH_STATUS  = 16'h0032;
  localparam logic [15:0] REBOOT        = 16'h0033;
  localparam logic [15:0] FLASH_PAGE    = 16'h0100;
  localparam logic [15:0] MDIO_COMMAND  = 16'h000A;
  localparam logic [15:0] MDIO_STATUS   = 16'h000B;
  localparam logic [31:0] KEY           = 32'h424F4F54;

  localparam real ERASE_NS   = 400000.0;
  localparam real PROGRAM_NS = 30000.0;
  localparam real SCK_HALF   = 50.0;

  // clocks and resets
  logic clk = 1'b0, core_clk = 1'b0, rst = 1'b1, core_rst = 1'b1;

  always #10.0 clk = !clk;
  always #6.667 core_clk = !core_clk;

  // host unit alone, with a short flash timeout of 2^16 cycles
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        spi_miso, host_irq;
  logic        core_host_valid;
  host_request_t core_host_request;
  logic [9:0]  core_log_space;
  logic [EVENT_BITS-1:0] port_stats_gray [4][12];
  logic [3:0]  port_enable;
  logic [15:0] vxlan_port;
  logic        flash_sck, flash_cs_n, flash_mosi, flash_miso, program_n;
  logic [1:0]  mdc, mdio_out, mdio_oe, mdio_in;

  initial for (int p = 0; p < 4; p++) for (int c = 0; c < 12; c++) port_stats_gray[p][c] = '0;

  host #(.FLASH_TIMEOUT_BITS(17)) dut (
    .clk(clk), .rst(rst),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .host_irq(host_irq),
    .core_clk(core_clk), .core_rst(core_rst),
    .core_host_valid(core_host_valid), .core_host_request(core_host_request),
    .core_host_ready(1'b1), .core_result_valid(1'b0), .core_result('0),
    .core_log_valid(1'b0), .core_log_record('0), .core_log_space(core_log_space),
    .core_ready(1'b1), .sdram_ready(1'b1), .rx_clock_present(4'hF), .flush_running(1'b0),
    .live_entries_gray('0), .port_stats_gray(port_stats_gray),
    .port_enable(port_enable), .vxlan_port(vxlan_port),
    .flash_sck(flash_sck), .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi),
    .flash_miso(flash_miso), .program_n(program_n),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio_in)
  );

  // flash, which the model self-test drives directly
  logic model_direct = 1'b0, direct_sck = 1'b0, direct_cs_n = 1'b1, direct_mosi = 1'b0;

  flash_model #(.ERASE_NS(ERASE_NS), .PROGRAM_NS(PROGRAM_NS)) flash (
    .cclk(model_direct ? direct_sck : flash_sck),
    .cs_n(model_direct ? direct_cs_n : flash_cs_n),
    .mosi(model_direct ? direct_mosi : flash_mosi),
    .miso(flash_miso)
  );

  // MDIO buses with their pull-ups, two PHYs on each
  logic [1:0] phy_oe, phy_out;

  for (genvar link = 0; link < 2; link++) begin : g_link
    assign mdio_in[link] = mdio_oe[link] ? mdio_out[link] : phy_oe[link] ? phy_out[link] : 1'b1;

    mdio_phy_model #(.FIRST_PHY(5'(2 * link)), .IDENTIFIER(16'h0022 + 16'(link))) phys (
      .mdc(mdc[link]), .mdio(mdio_in[link]), .master_oe(mdio_oe[link]),
      .phy_oe(phy_oe[link]), .phy_out(phy_out[link])
    );
  end

  // bookkeeping
  int   failures = 0;
  int   reboots = 0;
  int   mdc_edges [2] = '{0, 0};
  real  reboot_fall = 0.0, reboot_width = 0.0;
  string test;

  always @(posedge mdc[0]) mdc_edges[0]++;
  always @(posedge mdc[1]) mdc_edges[1]++;

  always @(negedge program_n) begin
    reboots++;
    reboot_fall = $realtime;
  end

  always @(posedge program_n) reboot_width = $realtime - reboot_fall;

  task automatic fail(string message);
    failures++;
    $display("ERROR tb at %0t: %s", $realtime, message);
  endtask

  task automatic check(logic [31:0] got, logic [31:0] want, string what);
    if (got !== want) fail($sformatf("%s: read %08x, expected %08x", what, got, want));
  endtask

  // SPI master, mode 0 at 10 MHz
  task automatic spi_byte(logic [7:0] value);
    for (int i = 7; i >= 0; i--) begin
      spi_mosi = value[i];
      #(SCK_HALF) spi_sck = 1'b1;
      #(SCK_HALF) spi_sck = 1'b0;
    end
  endtask

  task automatic spi_start(logic [7:0] command, logic [15:0] address);
    spi_cs_n = 1'b0;
    #100;
    spi_byte(command);
    spi_byte(address[15:8]);
    spi_byte(address[7:0]);
  endtask

  task automatic spi_stop();
    #100 spi_cs_n = 1'b1;
    #150;
  endtask

  task automatic write_words(logic [15:0] address, logic [31:0] words [], int count);
    spi_start(8'h02, address);
    for (int w = 0; w < count; w++)
      for (int b = 3; b >= 0; b--) spi_byte(words[w][b * 8 +: 8]);
    spi_stop();
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] words [] = new [1];
    words[0] = value;
    write_words(address, words, 1);
  endtask

  task automatic read_words(logic [15:0] address, int count, output logic [31:0] words []);
    words = new [count];
    spi_start(8'h03, address);
    spi_byte(8'h00);
    for (int w = 0; w < count; w++)
      for (int i = 31; i >= 0; i--) begin
        #(SCK_HALF) spi_sck = 1'b1;
        words[w][i] = spi_miso;
        #(SCK_HALF) spi_sck = 1'b0;
      end
    spi_stop();
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [31:0] words [];
    read_words(address, 1, words);
    value = words[0];
  endtask

  // flash helpers
  function automatic logic [31:0] pattern(int seed, int index);
    return 32'(seed * 32'h01000193) ^ 32'(index * 32'h9E3779B9) ^ 32'(index);
  endfunction

  task automatic fill_page(int seed);
    logic [31:0] words [] = new [64];
    for (int i = 0; i < 64; i++) words[i] = pattern(seed, i);
    write_words(FLASH_PAGE, words, 64);
  endtask

  task automatic expect_page(int seed, string what);
    logic [31:0] words [];
    read_words(FLASH_PAGE, 64, words);
    for (int i = 0; i < 64; i++) check(words[i], pattern(seed, i), $sformatf("%s word %0d", what, i));
  endtask

  task automatic expect_flash_page(int at, int seed, string what);
    for (int i = 0; i < 64; i++) begin
      logic [31:0] word = {flash.memory[at + 4 * i], flash.memory[at + 4 * i + 1],
                           flash.memory[at + 4 * i + 2], flash.memory[at + 4 * i + 3]};
      check(word, pattern(seed, i), $sformatf("%s flash word %0d", what, i));
    end
  endtask

  task automatic command(int at, logic [31:0] value);
    write_register(FLASH_ADDRESS, 32'(at));
    write_register(FLASH_COMMAND, value);
  endtask

  // a timeout is an error unless the case expects one
  task automatic wait_idle(output logic [31:0] status, input int limit_us = 3000,
                           input bit timeout_expected = 1'b0);
    real start = $realtime;
    do begin
      read_register(FLASH_STATUS, status);
      if ($realtime - start > limit_us * 1000.0) begin
        fail($sformatf("flash still busy after %0d us", limit_us));
        return;
      end
    end while (status[0]);
    if (status[3] && !timeout_expected) fail("flash command timed out");
  endtask

  task automatic control_reset(int cycles);
    @(posedge clk) #1 rst = 1'b1;
    repeat (cycles) @(posedge clk);
    #1 rst = 1'b0;
  endtask

  // golden image and the space above the update region, checked at the end
  localparam int GUARDED [4] = '{32'h000000, 32'h3F0000, 32'h800000, 32'hFF0000};

  function automatic logic [7:0] guard_byte(int at);
    return 8'(at * 7 + (at >> 8) * 13 + 8'h5A);
  endfunction

  task automatic load_guards();
    for (int g = 0; g < 4; g++) for (int i = 0; i < 65536; i++) flash.memory[GUARDED[g] + i] = guard_byte(GUARDED[g] + i);
  endtask

  task automatic check_guards();
    int bad = 0;
    for (int g = 0; g < 4; g++) for (int i = 0; i < 65536; i++)
      if (flash.memory[GUARDED[g] + i] !== guard_byte(GUARDED[g] + i)) bad++;
    if (bad != 0) fail($sformatf("%0d bytes changed outside the update region", bad));
  endtask

  // cases
  task automatic case_program_read();
    logic [31:0] status, words [];
    fill_page(1);
    expect_page(1, "page buffer");

    command(32'h400000, 2);
    read_register(FLASH_STATUS, status);
    check(status[1:0], 2'b01, "status right after program");
    wait_idle(status);
    check(status[3:0], 4'b0000, "status after program");
    expect_flash_page(32'h400000, 1, "first update page");

    fill_page(2);
    command(32'h7FFF00, 2);
    wait_idle(status);
    expect_flash_page(32'h7FFF00, 2, "last update page");
    if (flash.programs != 2) fail($sformatf("%0d page programs reached the flash", flash.programs));

    fill_page(9);
    command(32'h400000, 1);
    wait_idle(status);
    check(status[3:0], 4'b0000, "status after read");
    expect_page(1, "read back of 0x400000");
    command(32'h7FFF00, 1);
    wait_idle(status);
    expect_page(2, "read back of 0x7FFF00");

    // reads are allowed anywhere, the golden image included
    command(32'h000100, 1);
    wait_idle(status);
    read_words(FLASH_PAGE, 64, words);
    for (int i = 0; i < 64; i++)
      check(words[i], {guard_byte(256 + 4 * i), guard_byte(257 + 4 * i), guard_byte(258 + 4 * i),
                       guard_byte(259 + 4 * i)}, $sformatf("golden read word %0d", i));
  endtask

  task automatic case_erase();
    logic [31:0] status;
    real started;
    fill_page(3);
    command(32'h410100, 2);
    wait_idle(status);
    command(32'h420000, 2);
    wait_idle(status);

    started = $realtime;
    command(32'h410000, 3);
    read_register(FLASH_STATUS, status);
    check(status[1:0], 2'b01, "status during erase");
    wait_idle(status);
    check(status[3:0], 4'b0000, "status after erase");
    if ($realtime - started < ERASE_NS) fail("busy cleared before the erase time");
    if (flash.erases != 1) fail($sformatf("%0d erases reached the flash", flash.erases));

    command(32'h410100, 1);
    wait_idle(status);
    for (int i = 0; i < 65536; i++)
      if (flash.memory[32'h410000 + i] !== 8'hFF) begin
        fail($sformatf("byte %06x not erased", 32'h410000 + i));
        break;
      end
    begin
      logic [31:0] words [];
      read_words(FLASH_PAGE, 64, words);
      for (int i = 0; i < 64; i++) check(words[i], 32'hFFFFFFFF, $sformatf("erased read word %0d", i));
    end
    expect_flash_page(32'h420000, 3, "neighbouring block");
  endtask

  task automatic case_refused();
    logic [31:0] status, value;
    int sent;
    int at [11] = '{32'h000000, 32'h3F0000, 32'h800000, 32'hFF0000, 32'h401000, 32'h3FFF00,
                    32'h800000, 32'h400080, 32'h400000, 32'h400000, 32'h400000};
    logic [31:0] value_of [11] = '{3, 3, 3, 3, 3, 2, 2, 2, 0, 4, 32'h80000003};
    string what [11] = '{"erase of the golden image", "erase of the last golden block",
                         "erase above the update region", "erase of the top block",
                         "erase not 64 KB aligned", "program of the last golden page",
                         "program above the update region", "program not page aligned",
                         "command 0", "command 4", "erase with high bits set"};

    sent = flash.commands;
    for (int r = 0; r < 11; r++) begin
      command(at[r], value_of[r]);
      read_register(FLASH_STATUS, status);
      check(status[1:0], 2'b10, what[r]);
    end
    if (flash.commands != sent) fail($sformatf("%0d refused requests reached the flash", flash.commands - sent));

    // an accepted command clears the refusal
    command(32'h400000, 1);
    wait_idle(status);
    check(status[1:0], 2'b00, "status after an accepted read");

    // while busy, commands, addresses and page writes are ignored
    fill_page(4);
    command(32'h430000, 3);
    write_register(FLASH_ADDRESS, 32'h000000);
    write_register(FLASH_COMMAND, 3);
    write_register(FLASH_PAGE, 32'hDEADBEEF);
    read_register(FLASH_STATUS, status);
    check(status[1:0], 2'b01, "status after a command while busy");
    read_register(FLASH_ADDRESS, value);
    check(value, 32'h430000, "FLASH_ADDRESS written while busy");
    wait_idle(status);
    check(status[1:0], 2'b00, "status after the erase");
    if (flash.erases != 1) fail($sformatf("%0d erases reached the flash", flash.erases));
    expect_page(4, "page buffer written while busy");
  endtask

  task automatic case_reboot();
    logic [31:0] status;

    // during an erase
    command(32'h440000, 3);
    write_register(REBOOT, KEY);
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b101, "reboot during an erase");
    wait_idle(status);
    check(status[2:0], 3'b100, "status after the erase");
    if (reboots != 0) fail("PROGRAMN pulsed during an erase");

    // during a program
    fill_page(5);
    command(32'h440000, 2);
    write_register(REBOOT, KEY);
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b101, "reboot during a program");
    wait_idle(status);
    if (reboots != 0) fail("PROGRAMN pulsed during a program");
    if (flash.erases != 1 || flash.programs != 1)
      fail($sformatf("%0d erases and %0d programs reached the flash, expected one each",
                     flash.erases, flash.programs));

    // wrong key
    write_register(REBOOT, KEY ^ 32'h1);
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b100, "reboot with a wrong key");
    if (reboots != 0) fail("PROGRAMN pulsed on a wrong key");

    // accepted once idle
    write_register(REBOOT, KEY);
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b000, "reboot when idle");
    #2000;
    if (reboots != 1) fail($sformatf("%0d PROGRAMN pulses after the reboot", reboots));
    if (reboot_width < 1279.0 || reboot_width > 1281.0)
      fail($sformatf("PROGRAMN low for %0.1f ns, not 64 cycles", reboot_width));
  endtask

  task automatic case_reset_mid_erase();
    logic [31:0] status, value;
    real started;

    started = $realtime;
    command(32'h460000, 3);
    #100000;
    control_reset(10);
    #1;
    if (!dut.flash.busy || !program_n || !flash_cs_n)
      fail("controller not busy and deselected in the first cycle after the reset");
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b001, "status in the first read after the reset");
    read_register(FLASH_ADDRESS, value);
    check(value, 0, "FLASH_ADDRESS after the reset");
    write_register(REBOOT, KEY);
    read_register(FLASH_STATUS, status);
    check(status[2:0], 3'b101, "reboot after the reset, flash still erasing");
    wait_idle(status);
    if ($realtime < flash.busy_until) fail("busy cleared before the flash finished its erase");
    if (reboots != 0) fail("PROGRAMN pulsed while the flash was erasing");
    write_register(REBOOT, KEY);
    #2000;
    if (reboots != 1) fail("reboot after the erase was not accepted");

    // reset in the middle of a command and of a page transfer, then the same again whole
    fill_page(6);
    command(32'h470000, 3);
    wait (flash.opcode == 8'hD8 && flash.bits == 20);
    control_reset(4);
    wait_idle(status);
    if (flash.erases != 1) fail("an erase cut by a reset reached the flash");
    command(32'h470000, 3);
    wait_idle(status);
    if (flash.erases != 2) fail("erase after a reset did not run");

    fill_page(6);
    command(32'h470000, 2);
    wait (flash.opcode == 8'h02 && flash.bits == 1001);
    control_reset(4);
    wait_idle(status);
    if (flash.programs != 0) fail("a program cut by a reset reached the flash");
    fill_page(6);
    command(32'h470000, 2);
    wait_idle(status);
    expect_flash_page(32'h470000, 6, "program after a reset");
  endtask

  task automatic case_timeout();
    logic [31:0] status;
    command(32'h480000, 3);
    wait (flash.erases == 1);
    flash.stuck_busy = 1'b1;
    wait_idle(status, 5000, 1'b1);
    check(status[3:0], 4'b1000, "status after a flash that never finishes");
    check(status[15:8], 8'h03, "last flash status");
    flash.stuck_busy = 1'b0;
    command(32'h480000, 1);
    wait_idle(status);
    check(status[3:0], 4'b0000, "status after the next command");
  endtask

  task automatic mdio_frame(logic [31:0] value, output logic [31:0] status);
    write_register(MDIO_COMMAND, value);
    read_register(MDIO_STATUS, status);
    if (!status[16]) fail("MDIO not busy after a command");
    do read_register(MDIO_STATUS, status); while (status[16]);
  endtask

  task automatic case_mdio();
    logic [31:0] status, value;
    int edges_b;
    for (int link = 0; link < 2; link++) begin
      edges_b = mdc_edges[1];
      mdio_frame({2'd1, 1'(link), 3'd0, 5'(2 * link + 1), 5'd4, 16'hAB00 + 16'(link)}, status);
      mdio_frame({2'd2, 1'(link), 3'd0, 5'(2 * link + 1), 5'd4, 16'h0}, status);
      check(status[15:0], 16'hAB00 + 16'(link), $sformatf("link %0d register 4 read back", link));
      mdio_frame({2'd2, 1'(link), 3'd0, 5'(2 * link), 5'd2, 16'h0}, status);
      check(status[15:0], 16'h0022 + 16'(link), $sformatf("link %0d identifier", link));
      mdio_frame({2'd2, 1'(link), 3'd0, 5'd7, 5'd2, 16'h0}, status);
      check(status[15:0], 16'hFFFF, $sformatf("link %0d absent PHY", link));
      if (link == 0 && mdc_edges[1] != edges_b) fail("link B clocked by a link A command");
    end
    read_register(MDIO_COMMAND, value);
    check(value, {2'd2, 1'b1, 3'd0, 5'd7, 5'd2, 16'h0}, "MDIO_COMMAND read back");
    if (g_link[0].phys.frames != 4 || g_link[1].phys.frames != 4)
      fail($sformatf("MDIO frames %0d and %0d, expected 4 each", g_link[0].phys.frames, g_link[1].phys.frames));
    if (mdc_edges[0] != 4 * 64 || mdc_edges[1] != 4 * 64)
      fail($sformatf("MDC edges %0d and %0d, expected 256 each", mdc_edges[0], mdc_edges[1]));
  endtask

  // The whole update at the host's registers, with a real bitstream (+image=PATH) or with
  // generated bytes of the size given by +image_bytes=N.
  localparam int IMAGE_START = 32'h400100;
  localparam int UPDATE_END = 32'h800000;

  function automatic logic [7:0] stale_byte(int at);
    return 8'(at * 11 + (at >> 9) + 8'h3C);
  endfunction

  function automatic logic [7:0] generated_byte(int index);
    logic [31:0] x;
    x = 32'(index) * 32'h9E3779B1;
    return 8'(x >> 24) ^ 8'(x >> 11);
  endfunction

  task automatic load_image(ref logic [7:0] image [$], output string source);
    string path;
    int size, fd, value;
    if ($value$plusargs("image=%s", path)) begin
      fd = $fopen(path, "rb");
      if (fd == 0) begin
        fail($sformatf("cannot open the update image %s", path));
        return;
      end
      value = $fgetc(fd);
      while (value >= 0) begin
        image.push_back(8'(value));
        value = $fgetc(fd);
      end
      $fclose(fd);
      source = path;
    end else if ($value$plusargs("image_bytes=%d", size)) begin
      for (int i = 0; i < size; i++) image.push_back(generated_byte(i));
      source = "generated bytes";
    end else begin
      fail("neither +image nor +image_bytes given");
      return;
    end
    if (image.size() == 0 || IMAGE_START + image.size() > UPDATE_END)
      fail($sformatf("an image of %0d bytes does not fit the update region", image.size()));
  endtask

  function automatic logic [31:0] image_word(ref logic [7:0] image [$], input int page, input int word);
    logic [31:0] value;
    int index;
    for (int b = 0; b < 4; b++) begin
      index = 256 * page + 4 * word + b;
      value[31 - 8 * b -: 8] = index < image.size() ? image[index] : 8'hFF;
    end
    return value;
  endfunction

  task automatic case_full_image();
    logic [7:0] image [$];
    logic [31:0] status, words [];
    string source;
    int pages, first_block, blocks, sent, wrong, bad_bytes, index;
    logic [7:0] want;
    real started, erased, programmed;

    load_image(image, source);
    if (failures != 0) return;
    pages = (image.size() + 255) / 256;
    first_block = IMAGE_START >> 16;
    blocks = ((IMAGE_START + 256 * pages - 1) >> 16) - first_block + 1;
    $display("image %0d bytes (%s), %0d pages from %06x to %06x, %0d blocks", image.size(), source,
             pages, IMAGE_START, IMAGE_START + 256 * pages - 1, blocks);

    // the whole golden region, and an earlier update one block past the new one
    for (int at = 0; at < 32'h400000; at++) flash.memory[at] = guard_byte(at);
    for (int at = 32'h400000; at < (first_block + blocks + 1) << 16; at++) flash.memory[at] = stale_byte(at);

    // erase
    started = $realtime;
    for (int block = 0; block < blocks; block++) begin
      command((first_block + block) << 16, 3);
      wait_idle(status);
      check(status[3:0], 4'b0000, $sformatf("status after the erase of block %0d", block));
    end
    erased = $realtime;

    // program page by page
    for (int page = 0; page < pages; page++) begin
      logic [31:0] fill [];
      fill = new [64];
      for (int i = 0; i < 64; i++) fill[i] = image_word(image, page, i);
      write_words(FLASH_PAGE, fill, 64);
      command(IMAGE_START + 256 * page, 2);
      wait_idle(status);
      if (status[3:0] != 4'b0000) fail($sformatf("status %08x after the program of page %0d", status, page));
    end
    programmed = $realtime;

    // read every page back
    wrong = 0;
    for (int page = 0; page < pages; page++) begin
      command(IMAGE_START + 256 * page, 1);
      wait_idle(status);
      read_words(FLASH_PAGE, 64, words);
      for (int i = 0; i < 64; i++)
        if (words[i] !== image_word(image, page, i)) begin
          if (wrong < 4)
            fail($sformatf("read-back of %06x word %0d: %08x, expected %08x", IMAGE_START + 256 * page, i,
                           words[i], image_word(image, page, i)));
          wrong++;
        end
    end
    if (wrong != 0) fail($sformatf("%0d words read back wrong", wrong));
    $display("erase %0.1f ms, program %0.1f ms, read-back %0.1f ms", (erased - started) / 1.0e6,
             (programmed - erased) / 1.0e6, ($realtime - programmed) / 1.0e6);

    // the flash holds the image, the erased head and tail, and the earlier update past the span
    bad_bytes = 0;
    for (int at = first_block << 16; at < (first_block + blocks + 1) << 16; at++) begin
      index = at - IMAGE_START;
      want = at >= (first_block + blocks) << 16 ? stale_byte(at)
           : index >= 0 && index < image.size() ? image[index] : 8'hFF;
      if (flash.memory[at] !== want) begin
        if (bad_bytes < 4) fail($sformatf("flash byte %06x is %02x, expected %02x", at, flash.memory[at], want));
        bad_bytes++;
      end
    end
    if (bad_bytes != 0) fail($sformatf("%0d bytes of the update region differ from the image", bad_bytes));
    if (flash.erases != blocks || flash.programs != pages || flash.reads != pages)
      fail($sformatf("%0d erases, %0d programs and %0d reads reached the flash, expected %0d, %0d and %0d",
                     flash.erases, flash.programs, flash.reads, blocks, pages, pages));

    // writes into the golden region are refused before the flash sees them
    sent = flash.commands;
    fill_page(7);
    command(32'h3FFF00, 2);
    read_register(FLASH_STATUS, status);
    check(status[1:0], 2'b10, "program of the last golden page");
    command(32'h000000, 3);
    read_register(FLASH_STATUS, status);
    check(status[1:0], 2'b10, "erase of the first golden block");
    if (flash.commands != sent) fail($sformatf("%0d refused requests reached the flash", flash.commands - sent));
    bad_bytes = 0;
    for (int at = 0; at < 32'h400000; at++) if (flash.memory[at] !== guard_byte(at)) bad_bytes++;
    if (bad_bytes != 0) fail($sformatf("%0d bytes of the golden region changed", bad_bytes));

    // keyed reboot
    write_register(REBOOT, KEY);
    read_register(FLASH_STATUS, status);
    check({status[2], status[0]}, 2'b00, "reboot after the update");
    #2000;
    if (reboots != 1) fail($sformatf("%0d PROGRAMN pulses after the reboot", reboots));
    if (reboot_width < 1279.0 || reboot_width > 1281.0)
      fail($sformatf("PROGRAMN low for %0.1f ns, not 64 cycles", reboot_width));
  endtask

  // The model must catch a controller that misbehaves, so drive it directly with
  // every kind of forbidden access and count what it reports.
  task automatic direct_transfer(logic [7:0] bytes [], int count);
    direct_cs_n = 1'b0;
    #50;
    for (int b = 0; b < count; b++)
      for (int i = 7; i >= 0; i--) begin
        direct_mosi = bytes[b][i];
        #20 direct_sck = 1'b1;
        #20 direct_sck = 1'b0;
      end
    #20 direct_cs_n = 1'b1;
    #200;
  endtask

  task automatic case_model_selftest();
    logic [7:0] write_enable [] = '{8'h06};
    logic [7:0] status_write [] = '{8'h01, 8'h00};
    logic [7:0] golden_erase [] = '{8'hD8, 8'h00, 8'h00, 8'h00};
    logic [7:0] top_program [] = new [260];
    logic [7:0] sector_erase [] = '{8'h20, 8'h40, 8'h00, 8'h00};
    top_program[0] = 8'h02;
    top_program[1] = 8'h80;
    top_program[2] = 8'h00;
    top_program[3] = 8'h00;
    for (int i = 4; i < 260; i++) top_program[i] = 8'h00;

    model_direct = 1'b1;
    direct_transfer(write_enable, 1);
    direct_transfer(status_write, 2);
    direct_transfer(write_enable, 1);
    direct_transfer(golden_erase, 4);
    #(ERASE_NS);
    direct_transfer(write_enable, 1);
    direct_transfer(top_program, 260);
    #(PROGRAM_NS);
    direct_transfer(sector_erase, 4);
    if (flash.errors != 4) fail($sformatf("flash model reported %0d errors, expected 4", flash.errors));
    flash.errors = 0;
    load_guards();
    model_direct = 1'b0;
  endtask

  // run
  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test)) test = "program_read";
    load_guards();
    #95 rst = 1'b0;
    core_rst = 1'b0;
    #1000;

    case (test)
      "program_read":    case_program_read();
      "erase":           case_erase();
      "refused":         case_refused();
      "reboot":          case_reboot();
      "reset_mid_erase": case_reset_mid_erase();
      "timeout":         case_timeout();
      "mdio":            case_mdio();
      "model_selftest":  case_model_selftest();
      "full_image":      case_full_image();
      default:           fail($sformatf("unknown case %s", test));
    endcase

    check_guards();
    if (test != "reboot" && test != "reset_mid_erase" && test != "full_image" && reboots != 0)
      fail("unexpected PROGRAMN pulse");
    if (core_host_valid) fail("an operation was sent to the core");
    failures += flash.errors + g_link[0].phys.errors + g_link[1].phys.errors;
    if (failures != 0) $fatal(1, "FAIL %s: %0d errors", test, failures);
    $display("PASS %s at %0t", test, $realtime);
    $finish;
  end

  // the full image takes about 6 s of simulated time
  initial begin
    #1;
    if (test == "full_image") #10s;
    else #20ms;
    $fatal(1, "FAIL %s: time limit", test);
  end

endmodule
