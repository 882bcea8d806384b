// ------------------------------------------------------------------
// tsync_fft_xbar.sv    bank hash and FFT bank crossbars
// ------------------------------------------------------------------

module tsync_fft_xbar #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   rst_n,
  input  logic                   flush,

  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0][10:0] read_position_a,
  input  logic [LANES-1:0][10:0] read_position_b,

  input  logic [LANES-1:0]       write_valid,
  input  logic [LANES-1:0][10:0] write_position_a,
  input  logic [LANES-1:0][10:0] write_position_b,
  input  logic [LANES-1:0][31:0] result0,
  input  logic [LANES-1:0][31:0] result1,

  input  logic                   load_write,
  input  logic [8:0]             load_address,
  input  logic [63:0]            load_data,

  output logic [3:0]             bank_read,
  output logic [3:0][8:0]        bank_read_address,
  input  logic [3:0][31:0]       bank_read_data,
  output logic [3:0]             bank_write,
  output logic [3:0][8:0]        bank_write_address,
  output logic [3:0][31:0]       bank_write_data,

  output logic [LANES-1:0][31:0] operand_a,
  output logic [LANES-1:0][31:0] operand_b
);

  localparam int PORTS = 2 * LANES;

  // ------------------------------------------------------------------
  // bank hash
  // ------------------------------------------------------------------

  // bit 0 flips bank bit 0, bits 1 onwards flip bank bits 1, 0, both, 1, 0, both, ...
  function automatic logic [1:0] bank_of(input logic [10:0] position);
    logic [1:0] bank;
    bank = {1'b0, position[0]};
    for (int i = 1; i < 11; i++) begin
      if (position[i]) begin
        case (i % 3)
          1:       bank = bank ^ 2'd2;
          2:       bank = bank ^ 2'd1;
          default: bank = bank ^ 2'd3;
        endcase
      end
    end
    return bank;
  endfunction

  // ------------------------------------------------------------------
  // read addresses
  // ------------------------------------------------------------------

  logic [PORTS-1:0]       port_read;
  logic [PORTS-1:0][10:0] port_read_position;
  logic [PORTS-1:0][1:0]  port_read_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_read[2*lane]            = read_valid[lane];
      port_read[2*lane+1]          = read_valid[lane];
      port_read_position[2*lane]   = read_position_a[lane];
      port_read_position[2*lane+1] = read_position_b[lane];
    end
    for (int port = 0; port < PORTS; port++) begin
      port_read_bank[port] = bank_of(port_read_position[port]);
    end
  end

  logic [3:0]      next_read;
  logic [3:0][8:0] next_read_address;

  always_comb begin
    next_read         = '0;
    next_read_address = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_read[port] && port_read_bank[port] == 2'(bank)) begin
          next_read[bank]         = 1'b1;
          next_read_address[bank] = next_read_address[bank] | port_read_position[port][10:2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else if (flush) begin
      bank_read <= '0;
    end else begin
      bank_read <= next_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_read_address <= next_read_address;
  end

  // ------------------------------------------------------------------
  // read data capture and operand crossbar
  // ------------------------------------------------------------------

  logic [PORTS-1:0][1:0] route [3];
  logic [3:0][31:0]      captured;

  // the macro outputs go straight into the capture register
  always_ff @(posedge gated_clk) begin
    route[0] <= port_read_bank;
    route[1] <= route[0];
    route[2] <= route[1];
    captured <= bank_read_data;
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      operand_a[lane] <= captured[route[2][2*lane]];
      operand_b[lane] <= captured[route[2][2*lane+1]];
    end
  end

  // ------------------------------------------------------------------
  // load words
  // ------------------------------------------------------------------

  // Each bank has its own copy of the load word address and of the
  // select of the bin pair that it takes, so that each copy drives only
  // its own bank's write registers. The bank of each bin is worked out
  // from load_address ahead of these registers, and no register drives
  // both the hash and the four banks' write ports. The copies carry a
  // keep attribute, which synthesis puts on their flip-flops so that
  // they are not merged back into one.

  logic                         load_pending;
  (* keep *) logic [3:0][8:0]   load_word;
  (* keep *) logic [3:0][1:0]   load_select;
  logic [63:0]                  load_bins;

  // bins 4w..4w+3 fall in four different banks, bank of bin j = bank_of(4w) ^ j
  logic [1:0] load_bank;

  assign load_bank = bank_of({load_address, 2'b00});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end else if (flush) begin
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      load_word[bank]   <= load_address;
      load_select[bank] <= load_bank ^ 2'(bank);
    end
    load_bins <= load_data;
  end

  // ------------------------------------------------------------------
  // write crossbar
  // ------------------------------------------------------------------

  logic [PORTS-1:0]       port_write;
  logic [PORTS-1:0][10:0] port_write_position;
  logic [PORTS-1:0][31:0] port_write_data;
  logic [PORTS-1:0][1:0]  port_write_bank;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      port_write[2*lane]            = write_valid[lane];
      port_write[2*lane+1]          = write_valid[lane];
      port_write_position[2*lane]   = write_position_a[lane];
      port_write_position[2*lane+1] = write_position_b[lane];
      port_write_data[2*lane]       = result0[lane];
      port_write_data[2*lane+1]     = result1[lane];
    end
    for (int port = 0; port < PORTS; port++) begin
      port_write_bank[port] = bank_of(port_write_position[port]);
    end
  end

  logic [3:0]       next_write;
  logic [3:0][8:0]  next_write_address;
  logic [3:0][31:0] next_write_data;
  logic [1:0]       bin;

  always_comb begin
    next_write         = '0;
    next_write_address = '0;
    next_write_data    = '0;
    bin                = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_write[port] && port_write_bank[port] == 2'(bank)) begin
          next_write[bank]         = 1'b1;
          next_write_address[bank] = next_write_address[bank] | port_write_position[port][10:2];
          next_write_data[bank]    = next_write_data[bank] | port_write_data[port];
        end
      end
      if (load_pending) begin
        bin                      = load_select[bank];
        next_write[bank]         = 1'b1;
        next_write_address[bank] = load_word[bank];
        next_write_data[bank]    = {3'd0, load_bins[16*bin+8 +: 8], 5'd0, 3'd0, load_bins[16*bin +: 8], 5'd0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write <= '0;
    end else if (flush) begin
      bank_write <= '0;
    end else begin
      bank_write <= next_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_write_address <= next_write_address;
    bank_write_data    <= next_write_data;
  end

endmodule
