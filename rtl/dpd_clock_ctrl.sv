// Reset synchronizers, reset pipeline and the nine root clock gates.
module dpd_clock_ctrl (
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       mon_clk,
  input  logic       mon_rst_n,
  input  logic       scan_en,
  input  logic [7:0] mute,            // MUTE register
  input  logic [7:0] access_window,   // tile access due at the next edge but one
  output logic       core_reset,
  output logic       core_reset_n,    // synchronizer output, for the monitor domain
  output logic       mon_reset,
  output logic       fr_ready,
  output logic [7:0] tile_rst_n,
  output logic [7:0] tile_mute,
  output logic [7:0] tile_clk,
  output logic [7:0] gate_enable,
  output logic       feeder_clk
);

  logic       core_reset_sync;
  logic       mon_reset_sync;
  logic       reset_pipe1;
  logic       reset_pipe2;
  logic [7:0] mute_pipe2;
  logic [7:0] mute_pipe3;
  logic [7:0] mute_pipe4;
  logic       feeder_enable;
  logic [7:0] root_enable;

  // RESET SYNCHRONIZERS
  dpd_sync u_core_reset_sync (
    .clk(core_clk),
    .d  (rst_n),
    .q  (core_reset_sync)
  );

  dpd_sync u_mon_reset_sync (
    .clk(mon_clk),
    .d  (mon_rst_n),
    .q  (mon_reset_sync)
  );

  assign core_reset_n = core_reset_sync;
  assign core_reset = !core_reset_sync;
  assign mon_reset = !mon_reset_sync;

  // RESET PIPELINE
  always_ff @(posedge core_clk) begin
    reset_pipe1 <= core_reset;
    reset_pipe2 <= reset_pipe1;
  end

  // One copy for each tile, kept apart so that each can stand near its tile.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_tile_reset
    (* keep *)
    always_ff @(posedge core_clk)
      tile_rst_n[lane] <= !reset_pipe1;
  end

  // fr_ready stays low until the tiles have left reset.
  always_ff @(posedge core_clk)
    fr_ready <= !(core_reset || reset_pipe1 || reset_pipe2);

  // MUTE PIPELINE
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tile_mute <= '0;
      mute_pipe2 <= '0;
      mute_pipe3 <= '0;
      mute_pipe4 <= '0;
    end else begin
      tile_mute <= mute;
      mute_pipe2 <= tile_mute;
      mute_pipe3 <= mute_pipe2;
      mute_pipe4 <= mute_pipe3;
    end
  end

  // GATE ENABLES
  // A tile gate closes only after MUTE has been set for five edges, so the
  // tile sees its own mute and stops its datapath first. It opens on the
  // first edge after MUTE is cleared and for every tile access.
  // The feeder gate closes only after every lane has been muted for two edges
  // in a row (MUTE and its tile_mute copy), since a lane muted for one edge
  // still has a datapath edge that takes C1. A lane whose MUTE bit is cleared
  // at edge t opens it at edge t+2.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      root_enable <= '1;
      feeder_enable <= 1'b1;
    end else begin
      root_enable <= ~(mute & tile_mute & mute_pipe2 & mute_pipe3 & mute_pipe4) | access_window;
      feeder_enable <= !(&(mute & tile_mute));
    end
  end

  // The gates sample their enables near the root, so their registers stand
  // beside them and drive nothing else. The record reads this copy.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (core_reset)
      gate_enable <= '1;
    else
      gate_enable <= ~(mute & tile_mute & mute_pipe2 & mute_pipe3 & mute_pipe4) | access_window;
  end

  // ROOT CLOCK GATES
  for (genvar lane = 0; lane < 8; lane++) begin : gen_tile_gate
    dpd_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (root_enable[lane]),
      .test_enable(scan_en),
      .gated_clk  (tile_clk[lane])
    );
  end

  dpd_clock_gate u_feeder_gate (
    .clk        (core_clk),
    .enable     (feeder_enable),
    .test_enable(scan_en),
    .gated_clk  (feeder_clk)
  );

endmodule
