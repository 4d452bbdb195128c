// --------------------------------------------------------------
// scan_shift_tb.sv   Scan shift test through every chain
// --------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 68;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_LENGTH = 4096;
  localparam int CHECKED    = 200;

  logic              clk = 1'b0;
  logic              rst_n = 1'b1;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // 100 MHz shift clock; functional inputs stay unknown throughout
`ifdef SCAN_TOP
  crag_tpf dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .miss_valid (1'bx),
    .miss_addr  ({40{1'bx}}),
    .miss_ctx   ({10{1'bx}}),
    .pf_valid   (),
    .pf_ready   (1'bx),
    .pf_addr    (),
    .pf_tenant  (),
    .fb_valid   (1'bx),
    .fb_tenant  ({4{1'bx}}),
    .fb_useful  (1'bx),
    .reg_req    (1'bx),
    .reg_write  (1'bx),
    .reg_addr   ({12{1'bx}}),
    .reg_wdata  ({32{1'bx}}),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  crag_bank dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .lookup_valid  (1'bx),
    .lookup_addr   ({40{1'bx}}),
    .lookup_tenant ({4{1'bx}}),
    .train_valid   (1'bx),
    .train_prev    ({40{1'bx}}),
    .train_next    ({40{1'bx}}),
    .train_tenant  ({4{1'bx}}),
    .cfg_valid     (1'bx),
    .cfg_op        (2'bxx),
    .cfg_tenant    ({4{1'bx}}),
    .cfg_addr      ({5{1'bx}}),
    .cfg_wdata     ({11{1'bx}}),
    .cfg_done      (),
    .cfg_rdata     (),
    .throttle      ({16{1'bx}}),
    .cand_valid    (),
    .cand_addr     (),
    .cand_tenant   (),
    .cand_credit   (1'bx),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  always #5 clk = ~clk;

  // ------------------------------------------------------------
  // Chain table from the netlist trace: chain, flops, inversion
  // ------------------------------------------------------------
  int length   [CHAINS];
  bit inverts  [CHAINS];
  int longest;

  task automatic read_chains;
    string  name;
    integer handle;
    int     chain;
    int     flops;
    int     inverted;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = -1;
    end
    if (!$value$plusargs("chains=%s", name)) begin
      $fatal(1, "SCAN-SHIFT FAIL: no +chains=FILE");
    end
    handle = $fopen(name, "r");
    if (handle == 0) begin
      $fatal(1, "SCAN-SHIFT FAIL: cannot read %s", name);
    end
    while ($fscanf(handle, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain]  = flops;
        inverts[chain] = inverted;
      end
    end
    $fclose(handle);
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (length[k] < 1 || length[k] > MAX_LENGTH) begin
        $fatal(1, "SCAN-SHIFT FAIL: chain %0d has no usable length (%0d)", k, length[k]);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
  endtask

  // ------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------
  // Chain k shifts in a pseudo-random stream; after length[k] edges
  // each bit appears at scan_out[k], inverted when the chain has an
  // odd number of inverting stages.
  bit [CHAINS-1:0] pattern [MAX_LENGTH + CHECKED];
  logic [CHAINS-1:0] observed [MAX_LENGTH + CHECKED];
  int              mismatches [CHAINS];
  int              compared   [CHAINS];
  int              bad_chains;
  integer          seed = 17;
  logic            expected;

  // Diagnosis: the delay and polarity that the chain shows instead
  task automatic show_delay(input int k);
    int wrong;
    for (int delay = 1; delay < longest + CHECKED - 32; delay++) begin
      for (int flip = 0; flip < 2; flip++) begin
        wrong = 0;
        for (int cycle = delay; cycle < delay + 32; cycle++) begin
          if (observed[cycle][k] !== (pattern[cycle - delay][k] ^ (flip == 1))) begin
            wrong++;
          end
        end
        if (wrong == 0) begin
          if (flip == 1) begin
            $display("ERROR chain %0d shifts through %0d stages, inverted", k, delay);
          end else begin
            $display("ERROR chain %0d shifts through %0d stages", k, delay);
          end
          return;
        end
      end
    end
    $display("ERROR chain %0d shows %b at the end and matches no delay", k, observed[longest + CHECKED - 1][k]);
  endtask

  initial begin
    read_chains();
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      for (int k = 0; k < CHAINS; k++) begin
        pattern[cycle][k] = $random(seed);
      end
    end

    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && cycle < length[k] + CHECKED) begin
          expected = pattern[cycle - length[k]][k] ^ inverts[k];
          compared[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
          end
        end
      end
      scan_in = pattern[cycle];
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] != 0 || compared[k] != CHECKED) begin
        bad_chains++;
        $display("ERROR chain %0d (%0d flops): %0d of %0d bits wrong", k, length[k], mismatches[k], compared[k]);
        show_delay(k);
      end
    end
    $display("FIGURE scan_chains_shifted %0d", CHAINS);
    $display("FIGURE scan_longest_chain %0d", longest);
    $display("FIGURE scan_chains_failing %0d", bad_chains);
    if (bad_chains != 0) begin
      $fatal(1, "SCAN-SHIFT FAIL");
    end
    $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
