// Register hub testbench: accesses driven straight into the hub, resets of each
// domain alone at chosen and at random moments, every answer checked against a
// model of both register units.
`timescale 1ns / 1ps

module reg_hub_tb;

  logic usb_clk = 1'b0, clk_mem = 1'b0, clk_core = 1'b0;
  logic rst_usb_n = 1'b0, rst_mem_n = 1'b0, rst_core_n = 1'b0;
  real  core_half = 6.173;

  always #8.333 usb_clk = ~usb_clk;
  always #5.000 clk_mem = ~clk_mem;
  always #(core_half) clk_core = ~clk_core;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) $display("%0t FAIL %s", $time, message);
  endtask

  logic         hreq_valid = 1'b0, hreq_ready, hreq_we = 1'b0, hrsp_valid, mem_side_ready;
  logic [15:0]  hreq_addr = '0;
  logic [31:0]  hreq_wdata = '0, hrsp_rdata;
  logic [1:0]   hrsp_status;
  logic         live_u_valid, off_u_valid;
  logic [143:0] live_u_data;
  logic [31:0]  off_u_data;
  logic [9:0]   off_u_count;
  logic         mreg_req, mreg_we;
  logic [15:0]  mreg_addr;
  logic [31:0]  mreg_wdata, mreg_rdata;
  logic         creq_toggle, creq_we, cack_toggle;
  logic [15:0]  creq_addr;
  logic [31:0]  creq_wdata, cack_rdata;
  logic         creg_req, creg_we;
  logic [15:0]  creg_addr;
  logic [31:0]  creg_wdata, creg_rdata;
  logic         live_ready, off_ready, rst_req_core, rst_req_mem, rst_req_usb;

  reg_hub hub (
    .usb_clk, .rst_usb_n, .clk_mem, .rst_mem_n, .rst_core_n, .hreq_valid, .hreq_ready, .hreq_we, .hreq_addr,
    .hreq_wdata, .hrsp_valid, .hrsp_status, .hrsp_rdata, .mem_side_ready, .live_u_valid, .live_u_ready(1'b0),
    .live_u_data, .off_u_valid, .off_u_ready(1'b0), .off_u_data, .off_u_count, .mreg_req, .mreg_we, .mreg_addr,
    .mreg_wdata, .mreg_rdata, .creq_toggle, .creq_we, .creq_addr, .creq_wdata, .cack_toggle, .cack_rdata,
    .live_valid(1'b0), .live_data(128'd0), .live_ready, .off_valid(1'b0), .off_data(32'd0), .off_ready,
    .recording(1'b0), .rst_req_core, .rst_req_mem, .rst_req_usb
  );

  reg_hub_core hub_core (.*);

  // units: 16 registers each, kept through their domain's reset
  logic [31:0] mem_unit [16];
  logic [31:0] core_unit [16];

  always_ff @(posedge clk_mem) begin
    mreg_rdata <= 32'd0;
    if (mreg_req && rst_mem_n && mreg_addr[15:4] == 12'h100) begin
      if (mreg_we) mem_unit[mreg_addr[3:0]] <= mreg_wdata;
      else         mreg_rdata <= mem_unit[mreg_addr[3:0]];
    end
    if (mreg_req && !rst_mem_n) fail("memory bus request in reset");
  end

  always_ff @(posedge clk_core) begin
    creg_rdata <= 32'd0;
    if (creg_req && rst_core_n && creg_addr[15:4] == 12'h500) begin
      if (creg_we) core_unit[creg_addr[3:0]] <= creg_wdata;
      else         creg_rdata <= core_unit[creg_addr[3:0]];
    end
    if (creg_req && !rst_core_n) fail("core bus request in reset");
  end

  // Model: the values each register may hold. A write answered with status 0
  // leaves one; a write answered with status 1, or not at all, adds one.
  logic [31:0] possible [32][$];

  function automatic int slot(input logic [15:0] address);
    return (address[15:12] == 4'h5 ? 16 : 0) + address[3:0];
  endfunction

  // One access through the hub. Returns 1 when an answer came, 0 when none did,
  // which is only allowed after a clk_usb reset.
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] value,
                        output bit answered, output logic [1:0] status, output logic [31:0] data,
                        input int limit = 2000);
    int cycles = 0;
    @(negedge usb_clk);
    while (!hreq_ready && cycles < 1000) begin
      @(negedge usb_clk);
      cycles++;
    end
    hreq_valid = 1'b1;
    hreq_we    = write;
    hreq_addr  = address;
    hreq_wdata = value;
    @(negedge usb_clk);
    hreq_valid = 1'b0;
    answered = 1'b0;
    cycles = 0;
    while (!answered && cycles < limit) begin
      if (hrsp_valid) begin
        answered = 1'b1;
        status   = hrsp_status;
        data     = hrsp_rdata;
      end else begin
        @(negedge usb_clk);
        cycles++;
      end
    end
  endtask

  task automatic check(input bit write, input logic [15:0] address, input logic [31:0] value,
                       input bit usb_reset_seen, output logic [1:0] status);
    bit answered;
    logic [31:0] data;
    int index = slot(address);
    access(write, address, value, answered, status, data);
    if (!answered) begin
      if (!usb_reset_seen) fail($sformatf("no answer for %h", address));
      status = 2'd3;
      if (write) possible[index].push_back(value);
      return;
    end
    if (status == 2'd0) begin
      if (write) begin
        possible[index] = '{value};
      end else begin
        bit found = 1'b0;
        foreach (possible[index][k]) if (possible[index][k] == data) found = 1'b1;
        if (!found) fail($sformatf("read %h gave %h, expected %h", address, data, possible[index][0]));
        possible[index] = '{data};
      end
    end else if (status == 2'd1) begin
      if (data != 32'd0) fail("read data with status 1");
      if (write) possible[index].push_back(value);
    end else begin
      fail($sformatf("status %0d for %h", status, address));
    end
  endtask

  int outcomes [4] = '{0, 0, 0, 0};

  initial begin
    logic [1:0] status;
    bit answered;
    logic [31:0] data;
    int ok_after;

    for (int i = 0; i < 16; i++) begin
      mem_unit[i] = 32'h1000_0000 + i;
      core_unit[i] = 32'h5000_0000 + i;
      possible[i] = '{32'h1000_0000 + i};
      possible[16 + i] = '{32'h5000_0000 + i};
    end

    repeat (5) @(posedge clk_mem);
    rst_mem_n = 1'b1;
    rst_core_n = 1'b1;
    rst_usb_n = 1'b1;
    repeat (20) @(posedge usb_clk);

    check(1'b0, 16'h1003, 0, 0, status);
    check(1'b1, 16'h5004, 32'hABCD_0004, 0, status);
    check(1'b0, 16'h5004, 0, 0, status);
    if (status != 0) fail("plain core access");

    // an access in the first cycle after each reset ends
    rst_mem_n = 1'b0;
    repeat (10) @(posedge clk_mem);
    @(negedge usb_clk);
    fork
      begin
        @(posedge clk_mem);
        rst_mem_n = 1'b1;
      end
      access(1'b0, 16'h1003, 0, answered, status, data);
    join
    if (!answered || status != 1) fail("first access after the clk_mem reset");
    ok_after = 0;
    do begin
      access(1'b0, 16'h1003, 0, answered, status, data);
      ok_after++;
    end while (status != 0 && ok_after < 20);
    $display("%0t clk_mem reset: access %0d after the release was the first answered with status 0", $time, ok_after);
    if (status != 0 || data != possible[3][0]) fail("memory access after its reset");

    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    fork
      begin
        @(posedge clk_core);
        rst_core_n = 1'b1;
      end
      access(1'b0, 16'h5004, 0, answered, status, data);
    join
    if (!answered || status != 1) fail("first access after the clk_core reset");
    ok_after = 0;
    do begin
      access(1'b0, 16'h5004, 0, answered, status, data);
      ok_after++;
    end while (status != 0 && ok_after < 20);
    $display("%0t clk_core reset: access %0d after the release was the first answered with status 0", $time, ok_after);
    if (status != 0 || data != possible[20][0]) fail("core access after its reset");

    // a slow clk_core widens the window, and clk_mem resets while a core access waits
    core_half = 400.0;
    repeat (3) @(posedge clk_core);
    fork
      check(1'b1, 16'h5006, 32'h6666_0006, 0, status);
      begin
        repeat (30) @(posedge clk_mem);
        rst_mem_n = 1'b0;
        repeat (4) @(posedge clk_mem);
        rst_mem_n = 1'b1;
      end
    join
    if (status != 1) fail("clk_mem reset while a core access waits");

    // clk_usb reset while a core access waits: its late answer must not be
    // taken for the next access
    repeat (20) @(posedge usb_clk);
    fork
      access(1'b0, 16'h5006, 0, answered, status, data, 60);
      begin
        repeat (30) @(posedge clk_mem);
        @(negedge usb_clk) rst_usb_n = 1'b0;
        repeat (2) @(negedge usb_clk);
        rst_usb_n = 1'b1;
      end
    join
    if (answered) fail($sformatf("answer across a clk_usb reset, status %0d data %h", status, data));
    repeat (10) @(posedge usb_clk);
    check(1'b0, 16'h1005, 0, 0, status);
    if (status != 0) fail("memory read after the clk_usb reset");
    core_half = 6.173;
    repeat (10) @(posedge clk_core);
    check(1'b0, 16'h5006, 0, 0, status);
    if (status != 0) fail("core read after the interrupted write");

    // random traffic with random resets of each domain alone
    for (int n = 0; n < 3000; n++) begin
      bit write, usb_reset;
      logic [15:0] address;
      int which;
      write     = $urandom_range(1);
      address   = ($urandom_range(1) ? 16'h5000 : 16'h1000) + 16'($urandom_range(15));
      which     = $urandom_range(9);
      usb_reset = (which == 2);
      fork
        check(write, address, $urandom, usb_reset, status);
        begin
          repeat ($urandom_range(40)) @(posedge clk_mem);
          case (which)
            0: begin
              @(negedge clk_mem) rst_mem_n = 1'b0;
              repeat ($urandom_range(1, 6)) @(negedge clk_mem);
              rst_mem_n = 1'b1;
            end
            1: begin
              @(negedge clk_core) rst_core_n = 1'b0;
              repeat ($urandom_range(1, 6)) @(negedge clk_core);
              rst_core_n = 1'b1;
            end
            2: begin
              @(negedge usb_clk) rst_usb_n = 1'b0;
              repeat ($urandom_range(1, 6)) @(negedge usb_clk);
              rst_usb_n = 1'b1;
            end
            default: ;
          endcase
        end
      join
      outcomes[status]++;
      repeat ($urandom_range(3)) @(posedge usb_clk);
    end
    $display("%0t random traffic: %0d done, %0d status 1, %0d unanswered", $time, outcomes[0], outcomes[1],
             outcomes[3]);
    if (outcomes[1] < 100 || outcomes[3] < 10) fail("too few accesses met a reset");

    // after all that, every register reads back what the model holds
    repeat (20) @(posedge usb_clk);
    for (int i = 0; i < 16; i++) begin
      check(1'b0, 16'h1000 + 16'(i), 0, 0, status);
      if (status != 0) fail("final memory read");
      check(1'b0, 16'h5000 + 16'(i), 0, 0, status);
      if (status != 0) fail("final core read");
    end

    if (errors == 0) $display("reg_hub_tb PASS");
    else             $display("reg_hub_tb FAIL, %0d errors", errors);
    $finish;
  end

endmodule
