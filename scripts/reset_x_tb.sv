// --------------------------------------------------------------
// reset_x_tb.sv   Four-state reset check of crag_tpf
// --------------------------------------------------------------
`timescale 1ns/1ps

module reset_x_tb;

  localparam int  CHAINS       = 68;
  localparam int  RESET_CYCLES = 4;
  localparam int  ACK_LIMIT    = 2000;
  localparam int  TENANT       = 3;
  localparam int  CONTEXT      = 10'h155;
  localparam int  SEQUENCE     = 6;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 miss_valid;
  logic [39:0]          miss_addr;
  logic [9:0]           miss_ctx;
  logic                 pf_valid;
  logic                 pf_ready;
  logic [39:0]          pf_addr;
  logic [3:0]           pf_tenant;
  logic                 fb_valid;
  logic [3:0]           fb_tenant;
  logic                 fb_useful;
  logic                 reg_req;
  logic                 reg_write;
  logic [11:0]          reg_addr;
  logic [31:0]          reg_wdata;
  logic                 reg_ack;
  logic [31:0]          reg_rdata;
  logic                 scan_en;
  logic                 test_mode;
  logic [CHAINS-1:0]    scan_in;
  logic [CHAINS-1:0]    scan_out;

  crag_tpf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (miss_valid),
    .miss_addr  (miss_addr),
    .miss_ctx   (miss_ctx),
    .pf_valid   (pf_valid),
    .pf_ready   (pf_ready),
    .pf_addr    (pf_addr),
    .pf_tenant  (pf_tenant),
    .fb_valid   (fb_valid),
    .fb_tenant  (fb_tenant),
    .fb_useful  (fb_useful),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.5 clk = ~clk;

  // ------------------------------------------------------------
  // Start values
  // ------------------------------------------------------------
  // Without +seed every input starts unknown; with it, every input
  // but the reset starts at a random value.
  integer seed;
  integer ready_seed = 1;
  bit     random_start;

  function automatic logic [63:0] start_value();
    logic [63:0] value;
    if (!random_start) begin
      return {64{1'bx}};
    end
    value = {$random(seed), $random(seed)};
    return value;
  endfunction

  task automatic drive_start;
    miss_valid = start_value();
    miss_addr  = start_value();
    miss_ctx   = start_value();
    pf_ready   = start_value();
    fb_valid   = start_value();
    fb_tenant  = start_value();
    fb_useful  = start_value();
    reg_req    = start_value();
    reg_write  = start_value();
    reg_addr   = start_value();
    reg_wdata  = start_value();
    scan_in    = {start_value(), start_value()};
  endtask

  // ------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------
  // pf_addr and pf_tenant are specified only while pf_valid is high.
  // reg_rdata is specified in every cycle (read data or zero), and
  // scan_out is free in functional mode.
  typedef enum {BEFORE_RESET, IN_RESET, AFTER_RESET} phase_t;

  phase_t phase = BEFORE_RESET;
  int     cycle;
  int     unknown_cycles;
  int     reset_faults;
  int     prefetches;

  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  always @(negedge clk) begin
    if (phase == IN_RESET) begin
      if ({pf_valid, reg_ack, reg_rdata, pf_addr, pf_tenant} !== '0) begin
        reset_faults++;
        $display("ERROR reset cycle: outputs not low: pf_valid=%b reg_ack=%b reg_rdata=%h pf_addr=%h pf_tenant=%h",
                 pf_valid, reg_ack, reg_rdata, pf_addr, pf_tenant);
      end
    end
    if (phase == AFTER_RESET) begin
      cycle++;
      if (unknown(pf_valid) || unknown(reg_ack) || unknown(reg_rdata) ||
          (pf_valid === 1'b1 && (unknown(pf_addr) || unknown(pf_tenant)))) begin
        unknown_cycles++;
        if (unknown_cycles <= 10) begin
          $display("ERROR cycle %0d after reset: unknown output: pf_valid=%b reg_ack=%b reg_rdata=%h pf_addr=%h pf_tenant=%h",
                   cycle, pf_valid, reg_ack, reg_rdata, pf_addr, pf_tenant);
        end
      end
      if (pf_valid === 1'b1 && pf_ready === 1'b1) begin
        prefetches++;
      end
    end
  end

  // ------------------------------------------------------------
  // Verdict
  // ------------------------------------------------------------
  int failures;

  task automatic finish_run;
    $display("FIGURE reset_x_cycles %0d", cycle);
    $display("FIGURE reset_x_prefetches %0d", prefetches);
    $display("FIGURE reset_x_unknown_cycles %0d", unknown_cycles);
    if (unknown_cycles != 0 || reset_faults != 0 || failures != 0) begin
      $fatal(1, "RESET-X FAIL");
    end
    $display("RESET-X PASS");
    $finish;
  endtask

  // ------------------------------------------------------------
  // Register port
  // ------------------------------------------------------------
  int waited;

  task automatic register_access(input bit write, input logic [11:0] addr,
                                 input logic [31:0] wdata, output logic [31:0] rdata);
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = write ? wdata : {32{1'bx}};
    waited    = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    if (reg_ack !== 1'b1) begin
      $display("ERROR register %s of %h: no acknowledge in %0d cycles", write ? "write" : "read", addr, ACK_LIMIT);
      failures++;
      finish_run();
    end
    rdata = reg_rdata;

    // The request is held until the edge that samples the acknowledge
    @(posedge clk);
    #0.1;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = {12{1'bx}};
    reg_wdata = {32{1'bx}};
    $display("register %s %h: acknowledged after %0d cycles, data %h", write ? "write" : "read", addr, waited, rdata);
  endtask

  // ------------------------------------------------------------
  // Idle inputs
  // ------------------------------------------------------------
  // Payloads stay unknown whenever their valid is low. pf_ready
  // toggles at random from the first cycle after reset.
  always @(negedge clk) begin
    if (phase == AFTER_RESET) begin
      #0.1 pf_ready = ($random(ready_seed) & 3) != 0;
    end
  end

  task automatic miss(input logic [39:0] addr, input logic [9:0] context_id);
    miss_valid = 1'b1;
    miss_addr  = addr;
    miss_ctx   = context_id;
    @(negedge clk);
    miss_valid = 1'b0;
    miss_addr  = {40{1'bx}};
    miss_ctx   = {10{1'bx}};
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  logic [31:0] data;
  logic [39:0] lines [SEQUENCE];

  initial begin
    random_start = $value$plusargs("seed=%d", seed);
    rst_n     = 1'bx;
    scan_en   = 1'bx;
    test_mode = 1'bx;
    drive_start();
    repeat (3) @(negedge clk);

    // Reset of the minimum length; mode pins settle with it
    #0.2;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    rst_n     = 1'b0;
    phase     = IN_RESET;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3 rst_n = 1'b1;

    // The block leaves reset at the second edge after release
    repeat (2) @(posedge clk);
    #0.1 phase = AFTER_RESET;
    @(negedge clk);

    // First cycle after reset: a miss and a slot write
    miss_valid = 1'b1;
    miss_addr  = 40'h00_1234_5678;
    miss_ctx   = CONTEXT;
    fb_valid   = 1'b0;
    fb_tenant  = {4{1'bx}};
    fb_useful  = 1'bx;
    reg_req    = 1'b1;
    reg_write  = 1'b1;
    reg_addr   = 12'(TENANT);
    reg_wdata  = 32'h8000_0000 | CONTEXT;
    @(negedge clk);
    miss_valid = 1'b0;
    miss_addr  = {40{1'bx}};
    miss_ctx   = {10{1'bx}};
    register_access(1'b1, 12'(TENANT), 32'h8000_0000 | CONTEXT, data);

    // Readback of the unmatched count and of one bank counter
    @(negedge clk);
    register_access(1'b0, 12'h023, 'x, data);
    if (data !== 32'd1) begin
      $display("ERROR UNMATCHED reads %h after one unmatched miss, not 1", data);
      failures++;
    end
    @(negedge clk);
    register_access(1'b0, 12'h100 + 12'(TENANT), 'x, data);
    if (data !== 32'd0) begin
      $display("ERROR OCC[0][%0d] reads %h, not 0", TENANT, data);
      failures++;
    end

    // Misses of the tenant: a repeated sequence trains and replays
    for (int i = 0; i < SEQUENCE; i++) begin
      lines[i] = 40'h00_3000_0000 + 40'(i) * 40'h0000_1048;
    end
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < SEQUENCE; i++) begin
        miss(lines[i], CONTEXT);
        repeat (3) @(negedge clk);
      end
    end

    // Feedback and drain
    fb_valid  = 1'b1;
    fb_tenant = 4'(TENANT);
    fb_useful = 1'b1;
    @(negedge clk);
    fb_valid  = 1'b0;
    fb_tenant = {4{1'bx}};
    fb_useful = 1'bx;
    repeat (100) @(negedge clk);

    if (prefetches == 0) begin
      $display("ERROR no prefetch was issued, so the replay path went unchecked");
      failures++;
    end
    finish_run();
  end

endmodule
