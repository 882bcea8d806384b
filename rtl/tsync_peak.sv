// ------------------------------------------------------------------
// tsync_peak.sv    correlation peak, level sum and validity
// ------------------------------------------------------------------

module tsync_peak #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst_n,
  input  logic                   clear,
  input  logic                   start,
  input  logic                   small_window,
  input  logic [2:0]             valid_shift,

  input  logic [LANES-1:0]       sample_valid,
  input  logic [LANES-1:0][10:0] sample_position_a,
  input  logic [LANES-1:0][10:0] sample_position_b,
  input  logic [LANES-1:0][15:0] sample_a,
  input  logic [LANES-1:0][15:0] sample_b,
  input  logic                   sample_last,

  output logic                   done,
  output logic [10:0]            index,
  output logic [15:0]            level,
  output logic [26:0]            sum,
  output logic                   peak_valid
);

  // higher value wins, the lower index on equal values
  function automatic logic better(input logic [15:0] value, input logic [10:0] position,
                                  input logic [15:0] other_value, input logic [10:0] other_position);
    return ($signed(value) > $signed(other_value)) || (value == other_value && position < other_position);
  endfunction

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // ------------------------------------------------------------------
  // stage 1: best of each lane's two results
  // ------------------------------------------------------------------

  logic [LANES-1:0]       valid1;
  logic                   last1;
  logic [LANES-1:0][15:0] value1;
  logic [LANES-1:0][10:0] position1;
  logic [LANES-1:0][16:0] sum1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= '0;
      last1  <= 1'b0;
    end else if (clear) begin
      valid1 <= '0;
      last1  <= 1'b0;
    end else begin
      valid1 <= sample_valid;
      last1  <= sample_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (better(sample_a[lane], sample_position_a[lane], sample_b[lane], sample_position_b[lane])) begin
        value1[lane]    <= sample_a[lane];
        position1[lane] <= sample_position_a[lane];
      end else begin
        value1[lane]    <= sample_b[lane];
        position1[lane] <= sample_position_b[lane];
      end
      sum1[lane] <= 17'(magnitude(sample_a[lane])) + 17'(magnitude(sample_b[lane]));
    end
  end

  // ------------------------------------------------------------------
  // stage 2: best over the lanes
  // ------------------------------------------------------------------

  logic        any2;
  logic        last2;
  logic [15:0] value2;
  logic [10:0] position2;
  logic [17:0] sum2;

  logic        lane_any;
  logic [15:0] lane_value;
  logic [10:0] lane_position;
  logic [17:0] lane_sum;

  always_comb begin
    lane_any      = 1'b0;
    lane_value    = '0;
    lane_position = '0;
    lane_sum      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (valid1[lane]) begin
        if (!lane_any || better(value1[lane], position1[lane], lane_value, lane_position)) begin
          lane_value    = value1[lane];
          lane_position = position1[lane];
        end
        lane_any = 1'b1;
        lane_sum = lane_sum + 18'(sum1[lane]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any2  <= 1'b0;
      last2 <= 1'b0;
    end else if (clear) begin
      any2  <= 1'b0;
      last2 <= 1'b0;
    end else begin
      any2  <= lane_any;
      last2 <= last1;
    end
  end

  always_ff @(posedge gated_clk) begin
    value2    <= lane_value;
    position2 <= lane_position;
    sum2      <= lane_sum;
  end

  // ------------------------------------------------------------------
  // stage 3: running best and sum over the pass
  // ------------------------------------------------------------------

  logic        last3;
  logic [15:0] best_value;
  logic [10:0] best_position;
  logic [26:0] best_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last3 <= 1'b0;
    end else if (clear) begin
      last3 <= 1'b0;
    end else begin
      last3 <= last2;
    end
  end

  // starts from the lowest value at the highest index, which every result beats or equals
  always_ff @(posedge gated_clk) begin
    if (start) begin
      best_value    <= 16'h8000;
      best_position <= 11'h7FF;
      best_sum      <= '0;
    end else if (any2) begin
      if (better(value2, position2, best_value, best_position)) begin
        best_value    <= value2;
        best_position <= position2;
      end
      best_sum <= best_sum + 27'(sum2);
    end
  end

  // ------------------------------------------------------------------
  // stage 4: validity and result
  // ------------------------------------------------------------------

  logic [33:0] scaled_peak;
  logic [33:0] scaled_sum;
  logic        next_valid;

  assign scaled_peak = small_window ? (34'(best_value) << 8) : (34'(best_value) << 11);
  assign scaled_sum  = 34'(best_sum) << valid_shift;
  assign next_valid  = !best_value[15] && best_value != 16'd0 && scaled_peak > scaled_sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (clear) begin
      done <= 1'b0;
    end else begin
      done <= last3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (last3) begin
      index      <= best_position;
      level      <= best_value;
      sum        <= best_sum;
      peak_valid <= next_valid;
    end
  end

endmodule
