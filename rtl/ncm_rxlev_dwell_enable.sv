// RXLEV dwell gate enable
module ncm_rxlev_dwell_enable (
  input  logic       rst_n,
  input  logic       core_clr_n,
  input  logic [2:0] write_gray_core,
  input  logic [2:0] read_gray,

  input  logic       meas_start,
  input  logic       meas_abort,
  input  logic       gap,
  input  logic       db_valid,
  input  logic [2:0] state,
  input  logic       meas_done,
  input  logic       seq_strobe,

  output logic       enable
);

  localparam logic [2:0] IDLE  = 3'd0;
  localparam logic [2:0] CLOSE = 3'd7;

  logic sample;
  logic running;

  // Repeat the FIFO's pop compare here, so that the enable shares no gates with the read pointer or the dwell's
  // next-state logic
  assign sample  = rst_n && core_clr_n && (write_gray_core != read_gray);
  assign running = (state != IDLE);

  // Open for a start, a sample or the end of a dwell, a window result, and the edge after a done or strobe pulse,
  // which clears it
  assign enable = (meas_start && !running) || (running && (sample || meas_abort || !gap || (state == CLOSE))) ||
                  db_valid || meas_done || seq_strobe;

endmodule
