// --------------------------------------------------------------
// crag_top_regs.sv   Register port, settings and slot flush sequence
// --------------------------------------------------------------
module crag_top_regs
  import crag_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // Register port
  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [11:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack_q,
  output logic [31:0]                     reg_rdata_q,

  // Bank configuration commands
  output logic                            command_valid,
  output logic [BANKS-1:0]                command_banks,
  output logic [1:0]                      command_op,
  output logic [TENANT_W-1:0]             command_tenant,
  output logic [4:0]                      command_addr,
  output logic [OCC_W-1:0]                command_wdata,
  input  logic [BANKS-1:0]                cfg_done,
  input  logic [BANKS-1:0][COUNT_W-1:0]   cfg_rdata,

  // Slot flush
  output logic                            flush_active,
  output logic [TENANT_W-1:0]             flush_tenant,
  output logic [TENANTS-1:0]              flush_select,
  output logic [TENANTS-1:0]              match_block,
  output logic                            flush_finish,
  output logic                            slot_load_valid,
  output logic [CTX_W-1:0]                slot_load_context,
  input  logic                            pf_valid_q,
  input  logic [TENANT_W-1:0]             pf_tenant_q,

  // Readback
  input  logic [TENANTS-1:0]              slot_valid,
  input  logic [TENANTS-1:0][CTX_W-1:0]   slot_context,
  input  logic [COUNT_W-1:0]              unmatched_count,
  input  logic [TENANTS-1:0]              throttle,
  input  logic [TENANTS-1:0][COUNT_W-1:0] issued_count,
  input  logic [TENANTS-1:0][COUNT_W-1:0] useful_count,

  // Settings
  output logic [4:0]                      threshold,
  output logic [15:0]                     epoch_length
);

  localparam logic [OCC_W-1:0] QUOTA_RESET   = 11'h400;
  localparam logic [15:0]      EPOCH_RESET   = 16'h1000;
  localparam logic [4:0]       COUNTER_LAST  = CNT_FILTER_DROP;
  localparam logic [1:0]       BANK_WAIT_END = 2'd3;

  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_EXEC,
    PORT_BANK,
    PORT_FLUSH_HOLD,
    PORT_FLUSH_SEND,
    PORT_FLUSH_WAIT
  } port_state_t;

  port_state_t                       state;
  logic                              port_start;
  logic                              request_write;
  logic [11:0]                       request_addr;
  logic [31:0]                       request_wdata;
  logic [1:0]                        bank_wait;

  logic [BANKS-1:0]                  swept;
  logic                              all_swept;
  logic [BANKS-1:0]                  flush_done;
  logic                              pf_holds_slot;

  logic [TENANTS-1:0][OCC_W-1:0]     quota;

  logic [TENANT_W-1:0]               request_index;
  logic [BANK_W-1:0]                 request_bank;
  logic [4:0]                        request_counter;
  logic                              counter_exists;
  logic                              is_slot;
  logic                              is_quota;
  logic                              is_threshold;
  logic                              is_epoch;
  logic                              is_bank;
  logic                              exec_ready;
  logic                              exec_flush;
  logic                              exec_bank_read;
  logic                              exec_simple;
  logic                              bank_read_done;
  logic                              ack_next;
  logic [31:0]                       top_read_data;
  logic [COUNT_W-1:0]                bank_read_data;
  logic [COUNT_W-1:0]                bank_read_q;

  // ------------------------------------------------------------
  // Request capture
  // ------------------------------------------------------------
  // No request starts at the edge that samples reg_ack, because the
  // requester still holds the finished request there.
  assign port_start = reg_req && (state == PORT_IDLE) && !reg_ack_q;

  always_ff @(posedge clk) begin
    if (port_start) begin
      request_write <= reg_write;
      request_addr  <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // ------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------
  assign request_index   = request_addr[3:0];
  assign request_bank    = request_addr[7:5];
  assign request_counter = request_addr[4:0];
  assign counter_exists  = (request_counter <= COUNTER_LAST);

  assign is_slot      = (request_addr[11:4] == 8'h00);
  assign is_quota     = (request_addr[11:4] == 8'h01);
  assign is_threshold = (request_addr == 12'h020);
  assign is_epoch     = (request_addr == 12'h021);
  assign is_bank      = (request_addr[11:8] == 4'h1);

  // Nothing executes until every bank has swept after reset
  assign all_swept      = &swept;
  assign exec_ready     = (state == PORT_EXEC) && all_swept;
  assign exec_flush     = exec_ready && request_write && is_slot;
  assign exec_bank_read = exec_ready && !request_write && is_bank;
  assign exec_simple    = exec_ready && !exec_flush && !exec_bank_read;

  assign pf_holds_slot  = pf_valid_q && (pf_tenant_q == flush_tenant);
  assign flush_finish   = (state == PORT_FLUSH_WAIT) && (&flush_done) && !pf_holds_slot;
  assign bank_read_done = (state == PORT_BANK) && (bank_wait == BANK_WAIT_END);
  assign ack_next       = exec_simple || flush_finish || bank_read_done;

  assign slot_load_valid   = request_wdata[31];
  assign slot_load_context = request_wdata[CTX_W-1:0];

  // ------------------------------------------------------------
  // Port sequence
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= PORT_IDLE;
      bank_wait <= '0;
    end else begin
      case (state)
        PORT_EXEC: begin
          if (exec_flush) begin
            state <= PORT_FLUSH_HOLD;
          end else if (exec_bank_read) begin
            state     <= PORT_BANK;
            bank_wait <= '0;
          end else if (exec_simple) begin
            state <= PORT_IDLE;
          end
        end
        PORT_BANK: begin
          bank_wait <= bank_wait + 1'b1;
          if (bank_read_done) begin
            state <= PORT_IDLE;
          end
        end
        PORT_FLUSH_HOLD: begin
          state <= PORT_FLUSH_SEND;
        end
        PORT_FLUSH_SEND: begin
          state <= PORT_FLUSH_WAIT;
        end
        PORT_FLUSH_WAIT: begin
          if (flush_finish) begin
            state <= PORT_IDLE;
          end
        end
        // Idle
        default: begin
          if (port_start) begin
            state <= PORT_EXEC;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------
  // Slot under flush
  // ------------------------------------------------------------
  // With w the edge that starts the write, the slot's queue entries and
  // feedback are dropped from edge w+1, so the kill flags are set from the
  // pins at edge w. Misses sampled at edge w still match the old table,
  // so the match block follows one edge later. The flush command enters
  // the dispatch register at edge w+3, one cycle behind the last request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_active <= 1'b0;
      flush_tenant <= '0;
      flush_select <= '0;
    end else if (port_start && reg_write && (reg_addr[11:4] == 8'h00)) begin
      flush_active <= 1'b1;
      flush_tenant <= reg_addr[3:0];
      flush_select <= TENANTS'(1) << reg_addr[3:0];
    end else if (flush_finish) begin
      flush_active <= 1'b0;
      flush_select <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_block <= '0;
    end else if (exec_flush) begin
      match_block <= flush_select;
    end else if (flush_finish) begin
      match_block <= '0;
    end
  end

  // ------------------------------------------------------------
  // Bank done flags
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swept      <= '0;
      flush_done <= '0;
    end else begin
      swept <= swept | cfg_done;
      if (state == PORT_FLUSH_SEND) begin
        flush_done <= '0;
      end else begin
        flush_done <= flush_done | cfg_done;
      end
    end
  end

  // ------------------------------------------------------------
  // Bank commands
  // ------------------------------------------------------------
  always_comb begin
    command_valid  = 1'b0;
    command_banks  = '1;
    command_op     = CFG_QUOTA;
    command_tenant = request_index;
    command_addr   = request_counter;
    command_wdata  = request_wdata[OCC_W-1:0];
    if (state == PORT_FLUSH_SEND) begin
      command_valid  = 1'b1;
      command_op     = CFG_FLUSH;
      command_tenant = flush_tenant;
    end else if (exec_bank_read) begin
      command_valid  = counter_exists;
      command_banks  = BANKS'(1) << request_bank;
      command_op     = CFG_READ;
    end else if (exec_simple && request_write && is_quota) begin
      command_valid  = 1'b1;
    end
  end

  // ------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quota        <= {TENANTS{QUOTA_RESET}};
      threshold    <= '0;
      epoch_length <= EPOCH_RESET;
    end else if (exec_simple && request_write) begin
      if (is_quota) begin
        quota[request_index] <= request_wdata[OCC_W-1:0];
      end
      if (is_threshold) begin
        threshold <= request_wdata[4:0];
      end
      if (is_epoch) begin
        epoch_length <= request_wdata[15:0];
      end
    end
  end

  // ------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------
  always_comb begin
    top_read_data = '0;
    case (request_addr[11:4])
      8'h00: top_read_data = {slot_valid[request_index], 21'd0, slot_context[request_index]};
      8'h01: top_read_data = 32'(quota[request_index]);
      8'h02: begin
        case (request_addr[3:0])
          4'h0:    top_read_data = 32'(threshold);
          4'h1:    top_read_data = 32'(epoch_length);
          4'h2:    top_read_data = 32'(throttle);
          4'h3:    top_read_data = 32'(unmatched_count);
          default: top_read_data = '0;
        endcase
      end
      8'h03:   top_read_data = 32'(issued_count[request_index]);
      8'h04:   top_read_data = 32'(useful_count[request_index]);
      default: top_read_data = '0;
    endcase
  end

  // A bank drives cfg_rdata only in the cycle of its read return, and only
  // the addressed bank gets a read, so a plain OR selects it. The bank
  // outputs arrive late from the far end of the row, up to 970 um away,
  // so the OR is registered on its own and the read data register takes
  // it one cycle later. A bank counter read is acknowledged in cycle n+5.
  always_comb begin
    bank_read_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_read_data = bank_read_data | cfg_rdata[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_q <= '0;
    end else begin
      bank_read_q <= bank_read_data;
    end
  end

  // ------------------------------------------------------------
  // Acknowledge register
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack_q <= 1'b0;
    end else begin
      reg_ack_q <= ack_next;
    end
  end

  // The read data register has no reset. Its input is zero from the
  // second cycle of a reset, because the registered bank read data is
  // reset and no request executes.
  always_ff @(posedge clk) begin
    reg_rdata_q <= 32'(bank_read_q) | (top_read_data & {32{exec_simple && !request_write}});
  end

endmodule
