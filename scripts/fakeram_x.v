// --------------------------------------------------------------
// fakeram_x.v   Four-state SRAM models for the reset checks
// --------------------------------------------------------------
// The kit's models OR every write into the old word and keep the
// array intact when the enable is unknown, so they would hide both
// stale and unknown contents. These write whole words and corrupt
// whatever an unknown enable, write or address could have reached.
// Read data leaves 10 ps after the clock, as the cell models' flop
// outputs do, so that a clock tree of zero-delay buffers cannot
// race it.

`timescale 1ns/1ps

module fakeram_x_core #(
  parameter BITS       = 64,
  parameter WORD_DEPTH = 256,
  parameter ADDR_WIDTH = 8
) (
  output reg  [BITS-1:0]       rd_out,
  input       [ADDR_WIDTH-1:0] addr_in,
  input                        we_in,
  input       [BITS-1:0]       wd_in,
  input                        clk,
  input                        ce_in
);

  localparam real CLOCK_TO_OUT = 0.01;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];
  integer        word;
  reg            address_known;
  reg            may_write;

  // Contents are unknown at power-up
  initial begin
    for (word = 0; word < WORD_DEPTH; word = word + 1) begin
      mem[word] = {BITS{1'bx}};
    end
  end

  always @(posedge clk) begin
    address_known = ((^addr_in) !== 1'bx);
    may_write     = (ce_in !== 1'b0) && (we_in !== 1'b0);

    // Read before write, as the kit's model does
    if (ce_in === 1'b1 && address_known) begin
      rd_out <= #(CLOCK_TO_OUT) mem[addr_in];
    end else begin
      // Disabled or unknown: the read fails
      rd_out <= #(CLOCK_TO_OUT) {BITS{1'bx}};
    end

    // Write
    if (may_write) begin
      if (!address_known) begin
        for (word = 0; word < WORD_DEPTH; word = word + 1) begin
          mem[word] <= {BITS{1'bx}};
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        mem[addr_in] <= wd_in;
      end else begin
        mem[addr_in] <= {BITS{1'bx}};
      end
    end
  end

endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);

  fakeram_x_core #(.BITS(64)) u_core (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);

  fakeram_x_core #(.BITS(128)) u_core (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

endmodule
