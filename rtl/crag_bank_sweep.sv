// --------------------------------------------------------------
// crag_bank_sweep.sv   Reset sweep and tenant flush sequencer
// --------------------------------------------------------------
module crag_bank_sweep
  import crag_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Flush command from the input register
  input  logic                 flush_command,
  input  logic [TENANT_W-1:0]  flush_command_tenant,

  // Reset sweep, one write per cycle
  output logic                 reset_sweep,
  output logic [SET_W-1:0]     reset_sweep_set,

  // Flush steps
  output logic                 step_valid,
  output logic [SET_W-1:0]     step_set,
  output logic [TENANT_W-1:0]  flush_tenant,
  input  logic                 step_taken,
  input  logic                 last_step_write,

  // Candidate squash while a flush is open, and the purge of stored candidates
  output logic                 squash_valid,
  output logic [TENANT_W-1:0]  squash_tenant,
  output logic                 purge_valid,
  output logic [TENANT_W-1:0]  purge_tenant,

  output logic                 done
);

  localparam logic [SET_W-1:0] LAST_SET = '1;

  logic                 reset_sweep_done;
  logic [SET_W-1:0]     sweep_counter;
  logic                 flush_active;
  logic                 steps_issued;
  logic                 reset_sweep_end;
  logic                 flush_end;
  logic                 flush_start;

  assign reset_sweep     = ~reset_sweep_done;
  assign reset_sweep_set = sweep_counter;
  assign reset_sweep_end = reset_sweep & (sweep_counter == LAST_SET);
  assign flush_end       = flush_active & last_step_write;

  // The top sends no command during the reset sweep and keeps one flush open at a time
  assign flush_start = flush_command & reset_sweep_done;

  assign step_valid = flush_active & ~steps_issued;
  assign step_set   = sweep_counter;

  // Filter and output-queue entries of the tenant are purged one edge after the
  // request queues, so the purge also removes what the filter accepted in the
  // command's cycle; from then on the squash keeps the tenant out.
  assign squash_valid  = flush_active;
  assign squash_tenant = flush_tenant;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_sweep_done <= 1'b0;
      sweep_counter    <= '0;
      flush_active     <= 1'b0;
      steps_issued     <= 1'b0;
      flush_tenant     <= '0;
      purge_valid      <= 1'b0;
      purge_tenant     <= '0;
      done             <= 1'b0;
    end else begin
      done         <= reset_sweep_end | flush_end;
      purge_valid  <= flush_command;
      purge_tenant <= flush_command_tenant;

      // Reset sweep
      if (reset_sweep_end) begin
        reset_sweep_done <= 1'b1;
      end

      // Sweep counter, shared by the reset sweep and the flush steps
      if (flush_start) begin
        sweep_counter <= '0;
      end else if (reset_sweep || step_taken) begin
        sweep_counter <= sweep_counter + SET_W'(1);
      end

      // Flush
      if (flush_start) begin
        flush_active <= 1'b1;
        steps_issued <= 1'b0;
        flush_tenant <= flush_command_tenant;
      end else begin
        if (flush_end) begin
          flush_active <= 1'b0;
        end
        if (step_taken && (sweep_counter == LAST_SET)) begin
          steps_issued <= 1'b1;
        end
      end
    end
  end

endmodule
