// --------------------------------------------------------------
// crag_tpf_no_replay.sv   Faulty top that never replays, bench input
// --------------------------------------------------------------
module crag_tpf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        miss_valid,
  input  logic [39:0] miss_addr,
  input  logic [9:0]  miss_ctx,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [39:0] pf_addr,
  output logic [3:0]  pf_tenant,
  input  logic        fb_valid,
  input  logic [3:0]  fb_tenant,
  input  logic        fb_useful,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [67:0] scan_in,
  output logic [67:0] scan_out
);

  logic [9:0]  sweep_count;
  logic [11:0] wait_count;
  logic        busy;
  logic        ack_q;
  logic [31:0] slot [16];
  logic [10:0] quota [16];

  assign pf_valid = 1'b0;
  assign pf_addr = '0;
  assign pf_tenant = '0;
  assign scan_out = '0;
  assign reg_ack = ack_q & rst_n;

  // Register port with the reset sweep, every SLOT write takes a sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      wait_count <= '0;
      busy <= 1'b0;
      ack_q <= 1'b0;
      reg_rdata <= '0;
      for (int k = 0; k < 16; k++) begin
        slot[k] <= '0;
        quota[k] <= 11'h400;
      end
    end else begin
      ack_q <= 1'b0;
      reg_rdata <= '0;
      if (sweep_count != 10'd264)
        sweep_count <= sweep_count + 10'd1;
      if (busy) begin
        if (wait_count != 0) begin
          wait_count <= wait_count - 12'd1;
        end else begin
          busy <= 1'b0;
          ack_q <= 1'b1;
          if (!reg_write && reg_addr[11:4] == 8'h00)
            reg_rdata <= slot[reg_addr[3:0]];
          else if (!reg_write && reg_addr[11:4] == 8'h01)
            reg_rdata <= {21'b0, quota[reg_addr[3:0]]};
          else if (!reg_write && reg_addr == 12'h021)
            reg_rdata <= 32'h1000;
          if (reg_write && reg_addr[11:4] == 8'h00)
            slot[reg_addr[3:0]] <= reg_wdata & 32'h8000_03FF;
          if (reg_write && reg_addr[11:4] == 8'h01)
            quota[reg_addr[3:0]] <= reg_wdata[10:0];
        end
      end else if (reg_req && !ack_q && sweep_count == 10'd264) begin
        busy <= 1'b1;
        if (reg_write && reg_addr[11:4] == 8'h00)
          wait_count <= 12'd299;
        else if (reg_addr[11:8] == 4'h1)
          wait_count <= 12'd3;
        else
          wait_count <= 12'd0;
      end
    end
  end

endmodule
