// ------------------------------------------------------------------
// tsync_tag_path.sv    four-stage tag pipeline with correction
// ------------------------------------------------------------------

module tsync_tag_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [5:0]  in_source,
  input  logic [47:0] in_time,
  input  logic [5:0]  remote_source,
  input  logic [47:0] offset_integer,
  output logic        stage2_valid,
  output logic [5:0]  stage2_source,
  output logic [47:0] stage2_time,
  output logic        out_valid,
  output logic [5:0]  out_source,
  output logic [47:0] out_time
);

  localparam int WIDTH  = 48;
  localparam int LEVELS = 6;

  logic              stage1_valid;
  logic [5:0]        stage1_source;
  logic [WIDTH-1:0]  stage1_time;
  logic              stage3_valid;
  logic [5:0]        stage3_source;
  logic [WIDTH-1:0]  stage3_time;
  logic              remote;
  logic [WIDTH-1:0]  generate_level [LEVELS+1];
  logic [WIDTH-1:0]  propagate_level [LEVELS+1];
  logic [WIDTH-1:0]  corrected_time;

  // ----------------------------------------------------------------
  // Stage 1, west pins
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_source <= in_source;
    stage1_time   <= in_time;
  end

  // ----------------------------------------------------------------
  // Offset addition, Kogge-Stone
  // ----------------------------------------------------------------

  assign generate_level[0]  = stage1_time & offset_integer;
  assign propagate_level[0] = stage1_time ^ offset_integer;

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

  assign corrected_time = propagate_level[0] ^ {generate_level[LEVELS][WIDTH-2:0], 1'b0};

  // ----------------------------------------------------------------
  // Stage 2, corrected time
  // ----------------------------------------------------------------

  assign remote = stage1_valid && (stage1_source == remote_source);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_source <= stage1_source;
    stage2_time   <= remote ? corrected_time : stage1_time;
  end

  // ----------------------------------------------------------------
  // Stage 3, across the tag band
  // ----------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_source <= stage2_source;
    stage3_time   <= stage2_time;
  end

  // ----------------------------------------------------------------
  // Stage 4, east pins
  // ----------------------------------------------------------------

  // No reset pin here. Stage 3 is held clear during reset, so the east
  // valid drops at the next clock edge and never tears a tag.
  always_ff @(posedge clk) begin
    out_valid <= stage3_valid;
  end

  always_ff @(posedge clk) begin
    out_source <= stage3_source;
    out_time   <= stage3_time;
  end

endmodule
