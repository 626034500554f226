// Top of the predistorter: link, feeders, packets, record SRAMs and eight tiles.
module dpd_top (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         fr_valid,
  input  logic [511:0] fr_data,
  input  logic         fr_cfg_valid,
  input  logic [31:0]  fr_cfg_data,
  output logic         fr_rsp_valid,
  output logic [31:0]  fr_rsp_data,
  output logic         fr_ready,
  output logic         dac0_valid,
  output logic [255:0] dac0_data,
  output logic         dac1_valid,
  output logic [255:0] dac1_data,
  output logic         dac2_valid,
  output logic [255:0] dac2_data,
  output logic         dac3_valid,
  output logic [255:0] dac3_data,
  output logic         dac4_valid,
  output logic [255:0] dac4_data,
  output logic         dac5_valid,
  output logic [255:0] dac5_data,
  output logic         dac6_valid,
  output logic [255:0] dac6_data,
  output logic         dac7_valid,
  output logic [255:0] dac7_data,
  output logic         dac_record_valid,
  output logic [11:0]  dac_record_index,
  input  logic         mon_clk,
  input  logic         mon_rst_n,
  input  logic         obs_valid,
  input  logic [2:0]   obs_lane,
  input  logic [11:0]  obs_index,
  input  logic [9:0]   obs_sample,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out
);

  logic              core_reset;
  logic              core_reset_n;
  logic              mon_reset;
  logic              feeder_clk;
  logic [7:0]        tile_clk;
  logic [7:0]        tile_rst_n;
  logic [7:0]        tile_mute;
  logic [7:0]        gate_enable;
  logic [7:0]        mute;
  logic [7:0]        access_window;

  logic              c0_valid;
  logic [511:0]      c0_data;
  logic [3:0]        column_sym_valid;
  logic [3:0][127:0] column_sym_data;

  logic              cfg_valid;
  logic [31:0]       cfg_data;
  logic [7:0]        tile_cfg_valid;
  logic [3:0]        column_cfg_write;
  logic [3:0][4:0]   column_cfg_addr;
  logic [3:0][13:0]  column_cfg_wdata;
  logic [7:0][13:0]  tile_cfg_rdata;

  logic              monitor_ready;
  logic              drop_full_pulse;
  logic              drop_lookup_pulse;
  logic              accepted_pulse;
  logic              obs_read_enable;
  logic              fifo_valid;
  logic [2:0]        fifo_lane;
  logic [11:0]       fifo_index;
  logic [9:0]        fifo_sample;

  logic [7:0]        rec_take;
  logic [7:0]        rec_valid;
  logic [7:0][15:0]  rec_target;
  logic [7:0][23:0]  rec_state;
  logic [7:0]        sram_enable;
  logic [7:0]        sram_write;
  logic [7:0][7:0]   sram_address;
  logic [7:0][43:0]  sram_write_data;
  logic [7:0][43:0]  sram_read_data;

  logic [7:0]        lms_valid;
  logic [3:0][2:0]   column_lms_epoch;
  logic [3:0][15:0]  column_lms_target;
  logic [3:0][23:0]  column_lms_state;
  logic [3:0][9:0]   column_lms_sample;
  logic [3:0]        column_lms_apply;
  logic [3:0][2:0]   column_lms_apply_epoch;

  logic [7:0]        dac_valid;
  logic [7:0][255:0] dac_data;

  // CLOCKS AND RESETS
  dpd_clock_ctrl u_clock_ctrl (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .mon_clk      (mon_clk),
    .mon_rst_n    (mon_rst_n),
    .scan_en      (scan_en),
    .mute         (mute),
    .access_window(access_window),
    .core_reset   (core_reset),
    .core_reset_n (core_reset_n),
    .mon_reset    (mon_reset),
    .fr_ready     (fr_ready),
    .tile_rst_n   (tile_rst_n),
    .tile_mute    (tile_mute),
    .tile_clk     (tile_clk),
    .gate_enable  (gate_enable),
    .feeder_clk   (feeder_clk)
  );

  // LINK RECEIVER AND FEEDERS
  dpd_link_rx u_link_rx (
    .feeder_clk  (feeder_clk),
    .core_clk    (core_clk),
    .reset       (core_reset),
    .fr_ready    (fr_ready),
    .fr_valid    (fr_valid),
    .fr_data     (fr_data),
    .fr_cfg_valid(fr_cfg_valid),
    .fr_cfg_data (fr_cfg_data),
    .sym_valid   (c0_valid),
    .sym_data    (c0_data),
    .cfg_valid   (cfg_valid),
    .cfg_data    (cfg_data)
  );

  for (genvar column = 0; column < 4; column++) begin : gen_feeder
    dpd_feeder u_feeder (
      .clk      (feeder_clk),
      .reset    (core_reset),
      .in_valid (c0_valid),
      .in_data  (c0_data[128*column +: 128]),
      .sym_valid(column_sym_valid[column]),
      .sym_data (column_sym_data[column])
    );
  end

  // PACKETS
  dpd_cfg_engine u_cfg_engine (
    .clk              (core_clk),
    .reset            (core_reset),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .tile_rdata       (tile_cfg_rdata),
    .monitor_ready    (monitor_ready),
    .drop_full_pulse  (drop_full_pulse),
    .drop_lookup_pulse(drop_lookup_pulse),
    .accepted_pulse   (accepted_pulse),
    .fr_rsp_valid     (fr_rsp_valid),
    .fr_rsp_data      (fr_rsp_data),
    .mute             (mute),
    .access_window    (access_window),
    .tile_cfg_valid   (tile_cfg_valid),
    .column_cfg_write (column_cfg_write),
    .column_cfg_addr  (column_cfg_addr),
    .column_cfg_wdata (column_cfg_wdata)
  );

  // MONITOR CROSSING
  dpd_obs_fifo u_obs_fifo (
    .mon_clk        (mon_clk),
    .mon_reset      (mon_reset),
    .obs_valid      (obs_valid),
    .obs_lane       (obs_lane),
    .obs_index      (obs_index),
    .obs_sample     (obs_sample),
    .core_clk       (core_clk),
    .core_reset     (core_reset),
    .core_reset_n   (core_reset_n),
    .read_enable    (obs_read_enable),
    .out_valid      (fifo_valid),
    .out_lane       (fifo_lane),
    .out_index      (fifo_index),
    .out_sample     (fifo_sample),
    .drop_full_pulse(drop_full_pulse),
    .monitor_ready  (monitor_ready)
  );

  // RECORD AND LOOKUP
  dpd_record u_record (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .mute                  (mute),
    .gate_enable           (gate_enable),
    .rec_valid             (rec_valid),
    .rec_target            (rec_target),
    .rec_state             (rec_state),
    .obs_valid             (fifo_valid),
    .obs_lane              (fifo_lane),
    .obs_index             (fifo_index),
    .obs_sample            (fifo_sample),
    .obs_read_enable       (obs_read_enable),
    .rec_take              (rec_take),
    .dac_record_valid      (dac_record_valid),
    .dac_record_index      (dac_record_index),
    .sram_enable           (sram_enable),
    .sram_write            (sram_write),
    .sram_address          (sram_address),
    .sram_write_data       (sram_write_data),
    .sram_read_data        (sram_read_data),
    .lms_valid             (lms_valid),
    .column_lms_epoch      (column_lms_epoch),
    .column_lms_target     (column_lms_target),
    .column_lms_state      (column_lms_state),
    .column_lms_sample     (column_lms_sample),
    .column_lms_apply      (column_lms_apply),
    .column_lms_apply_epoch(column_lms_apply_epoch),
    .drop_lookup_pulse     (drop_lookup_pulse),
    .accepted_pulse        (accepted_pulse)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : gen_sram
    dpd_sram u_sram (
      .clk       (core_clk),
      .enable    (sram_enable[lane]),
      .write     (sram_write[lane]),
      .address   (sram_address[lane]),
      .write_data(sram_write_data[lane]),
      .read_data (sram_read_data[lane])
    );
  end

  // TILES
  // Tile L is lane L and stands in column L / 2.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_tile
    dpd_tile u_tile (
      .clk            (tile_clk[lane]),
      .rst_n          (tile_rst_n[lane]),
      .sym_valid      (column_sym_valid[lane / 2]),
      .sym_data       (column_sym_data[lane / 2]),
      .mute           (tile_mute[lane]),
      .cfg_valid      (tile_cfg_valid[lane]),
      .cfg_write      (column_cfg_write[lane / 2]),
      .cfg_addr       (column_cfg_addr[lane / 2]),
      .cfg_wdata      (column_cfg_wdata[lane / 2]),
      .cfg_rdata      (tile_cfg_rdata[lane]),
      .rec_take       (rec_take[lane]),
      .rec_valid      (rec_valid[lane]),
      .rec_target     (rec_target[lane]),
      .rec_state      (rec_state[lane]),
      .lms_valid      (lms_valid[lane]),
      .lms_epoch      (column_lms_epoch[lane / 2]),
      .lms_target     (column_lms_target[lane / 2]),
      .lms_state      (column_lms_state[lane / 2]),
      .lms_sample     (column_lms_sample[lane / 2]),
      .lms_apply      (column_lms_apply[lane / 2]),
      .lms_apply_epoch(column_lms_apply_epoch[lane / 2]),
      .dac_valid      (dac_valid[lane]),
      .dac_data       (dac_data[lane]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[6*lane +: 6]),
      .scan_out       (scan_out[6*lane +: 6])
    );
  end

  // DAC PORTS
  assign dac0_valid = dac_valid[0];
  assign dac0_data = dac_data[0];
  assign dac1_valid = dac_valid[1];
  assign dac1_data = dac_data[1];
  assign dac2_valid = dac_valid[2];
  assign dac2_data = dac_data[2];
  assign dac3_valid = dac_valid[3];
  assign dac3_data = dac_data[3];
  assign dac4_valid = dac_valid[4];
  assign dac4_data = dac_data[4];
  assign dac5_valid = dac_valid[5];
  assign dac5_data = dac_data[5];
  assign dac6_valid = dac_valid[6];
  assign dac6_data = dac_data[6];
  assign dac7_valid = dac_valid[7];
  assign dac7_data = dac_data[7];

  // SCAN
  // The top's own chains are stitched after placement.
  assign scan_out[51:48] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] unused_scan;
  /* verilator lint_on UNUSEDSIGNAL */
  assign unused_scan = scan_in[51:48];

endmodule
