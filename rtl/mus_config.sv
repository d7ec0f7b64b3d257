module mus_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_data,
  output logic [8:0]  watermark,
  output logic        flush,
  output logic        clean,
  output logic        counter_clear,
  output logic        idle
);

  import mus_pkg::*;

  logic write_watermark;
  logic write_counter_clear;
  logic write_flush;
  logic write_clean;

  // address decode
  assign write_watermark = cfg_write && cfg_addr == CFG_DRAIN_WATERMARK;
  assign write_counter_clear = cfg_write && cfg_addr == CFG_COUNTER_CLEAR;
  assign write_flush = cfg_write && cfg_addr == CFG_FLUSH;
  assign write_clean = cfg_write && cfg_addr == CFG_CLEAN;

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watermark <= WATERMARK_RESET;
      flush <= 1'b0;
    end else begin
      if (write_watermark) begin
        watermark <= cfg_data[8:0];
      end
      if (write_flush) begin
        flush <= cfg_data[0];
      end
    end
  end

  // command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clean <= 1'b0;
      counter_clear <= 1'b0;
    end else begin
      clean <= write_clean;
      counter_clear <= write_counter_clear;
    end
  end

  // A pulse starts its unit's work in the cycle after the ingress has let the word go.
  assign idle = !clean && !counter_clear;

endmodule
