// -----------------------------------------------------------------------------
// cgra_tile_config.sv : configuration word take or pass, tile registers
// -----------------------------------------------------------------------------
module cgra_tile_config
  import cgra_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Configuration chain
  input  logic                     west_valid,
  input  logic [CFG_WIDTH-1:0]     west_word,
  output logic                     east_valid,
  output logic [CFG_WIDTH-1:0]     east_word,

  // Registers
  output logic                     reduce,
  output logic                     chain_first,
  output logic                     chain_last,
  output logic                     use_a,
  output logic                     use_b,
  output logic [FU_COUNT-1:0][7:0] fu_select,
  output logic [31:0]              bias,
  output logic [7:0]               a_reuse,
  output logic [7:0]               b_reuse,
  output logic [7:0]               segment_length,
  output logic [9:0]               window,
  output logic [7:0]               output_every,

  // Firing count write, decoded from the port register
  output logic                     fire_write,
  output logic [15:0]              fire_count
);

  localparam logic [3:0] REG_MODE      = 4'd0;
  localparam logic [3:0] REG_FU_SEL0   = 4'd1;
  localparam logic [3:0] REG_BIAS      = 4'd7;
  localparam logic [3:0] REG_REUSE     = 4'd8;
  localparam logic [3:0] REG_REDUCTION = 4'd9;
  localparam logic [3:0] REG_OUT_EVERY = 4'd10;
  localparam logic [3:0] REG_FIRE      = 4'd11;

  logic [3:0]  hop;
  logic [3:0]  register;
  logic [31:0] data;
  logic        take;

  assign hop      = west_word[39:36];
  assign register = west_word[35:32];
  assign data     = west_word[31:0];
  assign take     = west_valid && hop == 4'd0;

  assign fire_write = take && register == REG_FIRE;
  assign fire_count = data[15:0];

  // ===========================================================================
  // Pass east
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n)
      east_valid <= 1'b0;
    else
      east_valid <= west_valid && hop != 4'd0;
  end

  always_ff @(posedge clk) begin
    if (west_valid && hop != 4'd0)
      east_word <= {hop - 4'd1, register, data};
  end

  // ===========================================================================
  // Register file
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reduce         <= 1'b0;
      chain_first    <= 1'b0;
      chain_last     <= 1'b0;
      use_a          <= 1'b0;
      use_b          <= 1'b0;
      bias           <= '0;
      a_reuse        <= '0;
      b_reuse        <= '0;
      segment_length <= '0;
      window         <= '0;
      output_every   <= '0;
    end else if (take) begin
      case (register)
        REG_MODE: begin
          reduce      <= data[0];
          chain_first <= data[1];
          chain_last  <= data[2];
          use_a       <= data[3];
          use_b       <= data[4];
        end
        REG_BIAS: begin
          bias <= data;
        end
        REG_REUSE: begin
          a_reuse <= data[7:0];
          b_reuse <= data[15:8];
        end
        REG_REDUCTION: begin
          segment_length <= data[7:0];
          window         <= data[25:16];
        end
        REG_OUT_EVERY: begin
          output_every <= data[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Unit selects beyond FU_COUNT are not stored
  for (genvar unit = 0; unit < FU_COUNT; unit++) begin : g_select
    always_ff @(posedge clk) begin
      if (!rst_n)
        fu_select[unit] <= '0;
      else if (take && register == REG_FU_SEL0 + 4'(unit))
        fu_select[unit] <= data[7:0];
    end
  end

endmodule
