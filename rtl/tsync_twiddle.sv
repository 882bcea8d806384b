// ------------------------------------------------------------------
// tsync_twiddle.sv    twiddle table access and octant symmetry
// ------------------------------------------------------------------

module tsync_twiddle #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        twiddle_write,
  input  logic [7:0]  twiddle_address,
  input  logic [31:0] twiddle_data,

  input  logic        read,
  input  logic [9:0]  index,
  input  logic        rotate,

  output logic        sram_select,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic [31:0] sram_write_data,
  input  logic [31:0] sram_read_data,

  output logic [LANES-1:0][16:0] cosine,
  output logic [LANES-1:0][16:0] sine
);

  // ------------------------------------------------------------------
  // table address from the angle index
  // ------------------------------------------------------------------

  logic [1:0] quadrant;
  logic [7:0] offset;
  logic [7:0] entry;

  assign quadrant = index[9:8];
  assign offset   = index[7:0];
  assign entry    = quadrant[0] ? 8'(-offset) : offset;

  // the ring write wins; reads and writes never meet because writes need the engine disabled
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_select <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_select <= twiddle_write | read;
      sram_write  <= twiddle_write;
    end
  end

  always_ff @(posedge clk) begin
    sram_address    <= twiddle_write ? twiddle_address : entry;
    sram_write_data <= twiddle_data;
  end

  // ------------------------------------------------------------------
  // octant of each lane, delayed to the table data
  // ------------------------------------------------------------------

  logic [LANES-1:0][1:0] lane_quadrant;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_quadrant[lane] = (lane > 0 && rotate) ? (quadrant ^ 2'd2) : quadrant;
    end
  end

  logic [LANES-1:0][1:0] quadrant_delay [3];
  logic       axis_delay [3];

  always_ff @(posedge gated_clk) begin
    quadrant_delay[0] <= lane_quadrant;
    axis_delay[0]     <= offset == 8'd0;
    quadrant_delay[1] <= quadrant_delay[0];
    axis_delay[1]     <= axis_delay[0];
    quadrant_delay[2] <= quadrant_delay[1];
    axis_delay[2]     <= axis_delay[1];
  end

  // ------------------------------------------------------------------
  // table capture and symmetry
  // ------------------------------------------------------------------

  logic [31:0] captured;

  always_ff @(posedge gated_clk) begin
    captured <= sram_read_data;
  end

  logic signed [16:0] table_cosine;
  logic signed [16:0] table_sine;

  assign table_cosine = 17'(captured[15:0]);
  assign table_sine   = 17'(captured[31:16]);

  localparam logic signed [16:0] UNITY    = 17'sd32768;
  localparam logic signed [16:0] DIAGONAL = 17'sd23170;

  logic [LANES-1:0][16:0] next_cosine;
  logic [LANES-1:0][16:0] next_sine;

  // multiples of pi/4 are constants, because Q1.15 has no code for 1.0 and the table has no pi/4
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      case ({axis_delay[2], quadrant_delay[2][lane]})
        3'b100: begin
          next_cosine[lane] = UNITY;
          next_sine[lane]   = 17'sd0;
        end
        3'b101: begin
          next_cosine[lane] = DIAGONAL;
          next_sine[lane]   = DIAGONAL;
        end
        3'b110: begin
          next_cosine[lane] = 17'sd0;
          next_sine[lane]   = UNITY;
        end
        3'b111: begin
          next_cosine[lane] = -DIAGONAL;
          next_sine[lane]   = DIAGONAL;
        end
        3'b000: begin
          next_cosine[lane] = table_cosine;
          next_sine[lane]   = table_sine;
        end
        3'b001: begin
          next_cosine[lane] = table_sine;
          next_sine[lane]   = table_cosine;
        end
        3'b010: begin
          next_cosine[lane] = -table_sine;
          next_sine[lane]   = table_cosine;
        end
        default: begin
          next_cosine[lane] = -table_cosine;
          next_sine[lane]   = table_sine;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    cosine <= next_cosine;
    sine   <= next_sine;
  end

endmodule
