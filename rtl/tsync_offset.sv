// ------------------------------------------------------------------
// tsync_offset.sv    offset and drift accumulator
// ------------------------------------------------------------------

module tsync_offset (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_offset_write,
  input  logic [63:0] ring_offset_value,
  input  logic        ring_drift_write,
  input  logic [31:0] ring_drift_value,
  input  logic        track_delta_valid,
  input  logic [63:0] track_delta,
  input  logic        track_drift_write,
  input  logic [31:0] track_drift_value,
  output logic [63:0] offset,
  output logic [31:0] drift
);

  localparam int WIDTH  = 64;
  localparam int LEVELS = 6;

  logic              ring_write;
  logic              track_update;
  logic [WIDTH-1:0]  base;
  logic [WIDTH-1:0]  delta;
  logic [WIDTH-1:0]  step;
  logic [WIDTH-1:0]  partial_sum;
  logic [WIDTH-1:0]  partial_carry;
  logic [WIDTH-1:0]  generate_level [LEVELS+1];
  logic [WIDTH-1:0]  propagate_level [LEVELS+1];
  logic [WIDTH-1:0]  offset_next;
  logic [31:0]       drift_next;

  // ----------------------------------------------------------------
  // Operand selection
  // ----------------------------------------------------------------

  // A ring write drops a tracking update of the same cycle, because the
  // update belongs to the generation that the write ends.
  assign ring_write   = ring_offset_write | ring_drift_write;
  assign track_update = track_delta_valid & ~ring_write;

  assign base  = ring_offset_write ? ring_offset_value : offset;
  assign delta = track_update ? track_delta : '0;
  assign step  = {{(WIDTH-32){drift[31]}}, drift};

  // ----------------------------------------------------------------
  // Carry-save reduction of three operands
  // ----------------------------------------------------------------

  assign partial_sum   = base ^ delta ^ step;
  assign partial_carry = {(base[WIDTH-2:0] & delta[WIDTH-2:0])
                        | (base[WIDTH-2:0] & step[WIDTH-2:0])
                        | (delta[WIDTH-2:0] & step[WIDTH-2:0]), 1'b0};

  // ----------------------------------------------------------------
  // Kogge-Stone carry tree
  // ----------------------------------------------------------------

  assign generate_level[0]  = partial_sum & partial_carry;
  assign propagate_level[0] = partial_sum ^ partial_carry;

  for (genvar level = 1; level <= LEVELS; level++) begin : g_prefix
    localparam int SPAN = 1 << (level - 1);

    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      if (bit_index < SPAN) begin : g_pass
        assign generate_level[level][bit_index]  = generate_level[level-1][bit_index];
        assign propagate_level[level][bit_index] = propagate_level[level-1][bit_index];
      end else begin : g_merge
        assign generate_level[level][bit_index]  = generate_level[level-1][bit_index]
                                                 | (propagate_level[level-1][bit_index]
                                                 & generate_level[level-1][bit_index-SPAN]);
        assign propagate_level[level][bit_index] = propagate_level[level-1][bit_index]
                                                 & propagate_level[level-1][bit_index-SPAN];
      end
    end
  end

  assign offset_next = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

  // ----------------------------------------------------------------
  // Drift selection
  // ----------------------------------------------------------------

  always_comb begin
    drift_next = drift;
    if (ring_drift_write) begin
      drift_next = ring_drift_value;
    end else if (track_drift_write && !ring_write) begin
      drift_next = track_drift_value;
    end
  end

  // ----------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      drift  <= '0;
    end else begin
      offset <= offset_next;
      drift  <= drift_next;
    end
  end

endmodule
