// -----------------------------------------------------------------------------
// cgra_dispatch.sv : in-order command execution
// -----------------------------------------------------------------------------
module cgra_dispatch
  import cgra_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Command queue
  input  logic                   command_valid,
  input  logic [CMD_WIDTH-1:0]   command,
  output logic                   command_pop,
  input  logic                   queue_closed,

  // Tile chain
  output logic                   cfg_valid,
  output logic [CFG_WIDTH-1:0]   cfg_data,
  output logic                   token_valid,
  output logic [TOKEN_WIDTH-1:0] token_tag,
  input  logic                   token_return,

  // Address generators: fill, operand A, operand B, drain
  output logic [3:0]             set_pattern,
  output logic [11:0]            stride_j,
  output logic [11:0]            stride_i,
  output logic [7:0]             count_j,
  output logic [7:0]             count_i,
  output logic                   fill_start,
  output logic [10:0]            fill_base,
  output logic                   operand_a_start,
  output logic                   operand_b_start,
  output logic [7:0]             operand_a_base,
  output logic [7:0]             operand_b_base,
  output logic                   drain_start,
  output logic [9:0]             drain_base,
  input  logic                   fill_busy,
  input  logic                   operand_a_busy,
  input  logic                   operand_b_busy,
  input  logic                   drain_busy,

  // Write-back
  output logic                   results_reset,
  input  logic                   writeback_idle,

  // Completion
  output logic                   notify,
  input  logic                   notify_done
);

  localparam logic [3:0] OPCODE_CONFIG  = 4'h1;
  localparam logic [3:0] OPCODE_PATTERN = 4'h2;
  localparam logic [3:0] OPCODE_LOAD    = 4'h3;
  localparam logic [3:0] OPCODE_RUN     = 4'h4;
  localparam logic [3:0] OPCODE_STORE   = 4'h5;
  localparam logic [3:0] OPCODE_BARRIER = 4'h6;
  localparam logic [3:0] OPCODE_NOTIFY  = 4'h7;
  localparam logic [3:0] OPCODE_RESULTS = 4'h8;

  typedef enum logic [1:0] {
    STATE_DECODE,
    STATE_CONFIG,
    STATE_BARRIER,
    STATE_NOTIFY
  } state_t;

  state_t     state;
  logic [3:0] opcode;
  logic [2:0] first_tile;
  logic [2:0] last_tile;
  logic [2:0] config_tile;
  logic [1:0] pattern_unit;
  logic       token_back;
  logic       token_seen;
  logic       token_sent;
  logic       streams_settled;
  logic       token_send;
  logic       fill_busy_q;
  logic       operand_a_busy_q;
  logic       operand_b_busy_q;
  logic       drain_busy_q;
  logic       writeback_idle_q;
  logic       fill_started;
  logic       operand_a_started;
  logic       operand_b_started;
  logic       drain_started;
  logic       results_cleared;
  logic [3:0] agu_free;
  logic       fill_free;
  logic       operand_a_free;
  logic       operand_b_free;
  logic       drain_free;
  logic       writeback_free;
  logic       barrier_done;
  logic       send_word;
  logic [2:0] word_tile;
  logic       decode;
  logic       pop;

  assign opcode       = command[63:60];
  assign first_tile   = command[59:57];
  assign last_tile    = command[56:54];
  assign pattern_unit = command[57:56];

  // ---------------------------------------------------------------------------
  // Resource state
  // ---------------------------------------------------------------------------

  // Unit state is registered here, because the units sit far from the
  // dispatcher. A start counts as busy for the two cycles before the unit's
  // own busy flag arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_busy_q       <= 1'b0;
      operand_a_busy_q  <= 1'b0;
      operand_b_busy_q  <= 1'b0;
      drain_busy_q      <= 1'b0;
      writeback_idle_q  <= 1'b0;
      fill_started      <= 1'b0;
      operand_a_started <= 1'b0;
      operand_b_started <= 1'b0;
      drain_started     <= 1'b0;
      results_cleared   <= 1'b0;
    end else begin
      fill_busy_q       <= fill_busy;
      operand_a_busy_q  <= operand_a_busy;
      operand_b_busy_q  <= operand_b_busy;
      drain_busy_q      <= drain_busy;
      writeback_idle_q  <= writeback_idle;
      fill_started      <= fill_start;
      operand_a_started <= operand_a_start;
      operand_b_started <= operand_b_start;
      drain_started     <= drain_start;
      results_cleared   <= results_reset;
    end
  end

  assign fill_free      = !fill_busy_q & !fill_start & !fill_started;
  assign operand_a_free = !operand_a_busy_q & !operand_a_start & !operand_a_started;
  assign operand_b_free = !operand_b_busy_q & !operand_b_start & !operand_b_started;
  assign drain_free     = !drain_busy_q & !drain_start & !drain_started;
  assign writeback_free = writeback_idle_q & !results_reset & !results_cleared;
  assign agu_free       = {drain_free, operand_b_free, operand_a_free, fill_free};

  // Token return port register
  always_ff @(posedge clk) begin
    if (!rst_n)
      token_back <= 1'b0;
    else
      token_back <= token_return;
  end

  // An operand stream reads free here from the edge that writes its last
  // word into the tile FIFOs, and this register adds one cycle, so every
  // tile holds each word that was read before the token reaches it
  always_ff @(posedge clk) begin
    if (!rst_n)
      streams_settled <= 1'b0;
    else
      streams_settled <= (state == STATE_BARRIER) & fill_free & operand_a_free & operand_b_free;
  end

  assign token_send   = (state == STATE_BARRIER) & streams_settled & !token_sent;
  assign barrier_done = token_seen & fill_free & operand_a_free & operand_b_free & drain_free & writeback_free;

  // ---------------------------------------------------------------------------
  // Command decision
  // ---------------------------------------------------------------------------

  assign decode = (state == STATE_DECODE) & command_valid & !queue_closed;

  always_comb begin
    send_word = 1'b0;
    word_tile = first_tile;
    pop       = 1'b0;
    case (state)
      STATE_DECODE: begin
        // A command read before an AHB reset is dropped with the queue
        if (command_valid && queue_closed)
          pop = 1'b1;
        if (decode) begin
          case (opcode)
            OPCODE_CONFIG: begin
              send_word = (first_tile <= last_tile);
              pop       = (first_tile >= last_tile);
            end
            OPCODE_PATTERN: pop = agu_free[pattern_unit];
            OPCODE_LOAD:    pop = fill_free;
            OPCODE_RUN:     pop = fill_free & operand_a_free & operand_b_free;
            OPCODE_STORE:   pop = drain_free;
            OPCODE_BARRIER: pop = 1'b0;
            OPCODE_NOTIFY:  pop = 1'b0;
            OPCODE_RESULTS: pop = writeback_free;
            default:        pop = 1'b1;
          endcase
        end
      end
      STATE_CONFIG: begin
        send_word = 1'b1;
        word_tile = config_tile;
        pop       = (config_tile == last_tile);
      end
      STATE_BARRIER: pop = barrier_done;
      STATE_NOTIFY:  pop = notify_done | queue_closed;
      default:       pop = 1'b0;
    endcase
  end

  assign command_pop = pop;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= STATE_DECODE;
      config_tile <= '0;
      token_seen  <= 1'b0;
      token_sent  <= 1'b0;
    end else begin
      case (state)
        STATE_DECODE: begin
          if (decode && opcode == OPCODE_CONFIG && first_tile < last_tile) begin
            state       <= STATE_CONFIG;
            config_tile <= first_tile + 3'd1;
          end
          if (decode && opcode == OPCODE_BARRIER) begin
            state      <= STATE_BARRIER;
            token_seen <= 1'b0;
            token_sent <= 1'b0;
          end
          if (decode && opcode == OPCODE_NOTIFY && drain_free)
            state <= STATE_NOTIFY;
        end
        STATE_CONFIG: begin
          config_tile <= config_tile + 3'd1;
          if (pop)
            state <= STATE_DECODE;
        end
        STATE_BARRIER: begin
          if (token_send)
            token_sent <= 1'b1;
          if (token_back)
            token_seen <= 1'b1;
          if (pop)
            state <= STATE_DECODE;
        end
        STATE_NOTIFY: begin
          if (pop)
            state <= STATE_DECODE;
        end
        default: state <= STATE_DECODE;
      endcase
    end
  end

  assign notify = (state == STATE_NOTIFY);

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid       <= 1'b0;
      token_valid     <= 1'b0;
      set_pattern     <= '0;
      fill_start      <= 1'b0;
      operand_a_start <= 1'b0;
      operand_b_start <= 1'b0;
      drain_start     <= 1'b0;
      results_reset   <= 1'b0;
    end else begin
      cfg_valid       <= send_word;
      token_valid     <= token_send;
      set_pattern     <= (decode && opcode == OPCODE_PATTERN && pop) ? (4'b0001 << pattern_unit) : 4'b0000;
      fill_start      <= decode && opcode == OPCODE_LOAD && pop;
      operand_a_start <= decode && opcode == OPCODE_RUN && pop && command[16];
      operand_b_start <= decode && opcode == OPCODE_RUN && pop && command[17];
      drain_start     <= decode && opcode == OPCODE_STORE && pop;
      results_reset   <= decode && opcode == OPCODE_RESULTS && pop;
    end
  end

  // Fields travel with their start; the units take them only on a start
  always_ff @(posedge clk) begin
    cfg_data       <= {1'b0, word_tile, command[51:48], command[31:0]};
    token_tag      <= command[3:0];
    stride_j       <= command[43:32];
    stride_i       <= command[27:16];
    count_j        <= command[15:8];
    count_i        <= command[7:0];
    fill_base      <= command[10:0];
    operand_a_base <= command[7:0];
    operand_b_base <= command[15:8];
    drain_base     <= command[9:0];
  end

endmodule
