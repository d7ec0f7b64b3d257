module mus_bist #(
  parameter int NUM_BANKS = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_en,
  output logic                     bist_ready,
  input  logic                     bist_men,
  input  logic                     bist_wen,
  input  logic                     bist_ren,
  input  logic [8:0]               bist_addr,
  input  logic [63:0]              bist_din,
  input  logic [63:0]              bist_bm,
  output logic [2*NUM_BANKS+3:0]   bist_fail,
  input  logic [2*NUM_BANKS+3:0]   fail_pulse,
  output logic                     quiesce,
  input  logic                     all_idle,
  output logic                     bist_mode,
  output logic                     mem_hold,
  output logic                     bist_mode_next,
  output logic                     mem_hold_next,
  output logic                     sweep_start_next,
  output logic                     bist_cmd_men,
  output logic                     bist_cmd_wen,
  output logic                     bist_cmd_ren,
  output logic [8:0]               bist_cmd_addr,
  output logic [63:0]              bist_cmd_din,
  output logic [63:0]              bist_cmd_bm,
  output logic                     tag_clear
);

  typedef enum logic [2:0] {
    FUNCTIONAL,
    DRAIN,
    ENTER,
    TEST,
    LEAVE,
    SWEEP,
    SETTLE
  } bist_state_t;

  bist_state_t state;
  bist_state_t state_next;
  logic bist_requested;
  logic request_rise;
  logic command_open;

  // mode sequence
  always_comb begin
    state_next = state;
    case (state)
      FUNCTIONAL: begin
        if (bist_requested) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (!bist_requested) begin
          state_next = FUNCTIONAL;
        end else if (all_idle) begin
          state_next = ENTER;
        end
      end
      ENTER: begin
        state_next = TEST;
      end
      TEST: begin
        if (!bist_requested) begin
          state_next = LEAVE;
        end
      end
      LEAVE: begin
        state_next = SWEEP;
      end
      SWEEP: begin
        state_next = SETTLE;
      end
      default: begin
        state_next = FUNCTIONAL;
      end
    endcase
  end

  // next-state copies
  // The banks and the cache register these beside their macros, so that their arbiters and the macros'
  // BIST enables start from local flops equal to bist_mode and mem_hold, and a sweep starts
  // there one cycle after sweep_start_next.
  assign bist_mode_next = state_next == TEST;
  assign mem_hold_next = state_next == ENTER || state_next == LEAVE;
  assign sweep_start_next = state_next == SWEEP;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FUNCTIONAL;
      bist_requested <= 1'b0;
      quiesce <= 1'b0;
      bist_mode <= 1'b0;
      bist_ready <= 1'b0;
      mem_hold <= 1'b0;
      tag_clear <= 1'b0;
    end else begin
      state <= state_next;
      bist_requested <= bist_en;
      quiesce <= state_next != FUNCTIONAL;
      bist_mode <= bist_mode_next;
      bist_ready <= bist_mode_next;
      mem_hold <= mem_hold_next;
      tag_clear <= state_next == SWEEP;
    end
  end

  // command registers
  // The raw bist_en closes the registers in the cycle it falls, so that A_BIST_MEN is low in the
  // last cycle before A_BIST_EN drops.
  assign command_open = state == TEST && bist_requested && bist_en;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_cmd_men <= 1'b0;
      bist_cmd_wen <= 1'b0;
      bist_cmd_ren <= 1'b0;
    end else begin
      bist_cmd_men <= bist_men && command_open;
      bist_cmd_wen <= bist_wen && command_open;
      bist_cmd_ren <= bist_ren && command_open;
    end
  end

  always_ff @(posedge clk) begin
    bist_cmd_addr <= command_open ? bist_addr : '0;
    bist_cmd_din <= command_open ? bist_din : '0;
    bist_cmd_bm <= command_open ? bist_bm : '0;
  end

  // sticky fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_rise <= 1'b0;
      bist_fail <= '0;
    end else begin
      request_rise <= bist_en && !bist_requested;
      if (request_rise) begin
        bist_fail <= '0;
      end else begin
        bist_fail <= bist_fail | fail_pulse;
      end
    end
  end

endmodule
