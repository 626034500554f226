// Record index, record writes into the lane SRAMs, observation lookup and LMS feed.
module dpd_record (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       mute,              // MUTE register
  input  logic [7:0]       gate_enable,       // tile gate enables
  input  logic [7:0]       rec_valid,
  input  logic [7:0][15:0] rec_target,
  input  logic [7:0][23:0] rec_state,
  input  logic             obs_valid,         // from the crossing FIFO
  input  logic [2:0]       obs_lane,
  input  logic [11:0]      obs_index,
  input  logic [9:0]       obs_sample,
  output logic             obs_read_enable,
  output logic [7:0]       rec_take,
  output logic             dac_record_valid,
  output logic [11:0]      dac_record_index,
  output logic [7:0]       sram_enable,
  output logic [7:0]       sram_write,
  output logic [7:0][7:0]  sram_address,
  output logic [7:0][43:0] sram_write_data,
  input  logic [7:0][43:0] sram_read_data,
  output logic [7:0]       lms_valid,
  output logic [3:0][2:0]  column_lms_epoch,
  output logic [3:0][15:0] column_lms_target,
  output logic [3:0][23:0] column_lms_state,
  output logic [3:0][9:0]  column_lms_sample,
  output logic [3:0]       column_lms_apply,
  output logic [3:0][2:0]  column_lms_apply_epoch,
  output logic             drop_lookup_pulse,
  output logic             accepted_pulse
);

  typedef struct packed {
    logic [1:0]  lane;     // lane within the side
    logic [11:0] index;
    logic [9:0]  sample;
  } request_t;

  typedef struct packed {
    logic [2:0]  epoch;
    logic [15:0] target;
    logic [23:0] state;
    logic [9:0]  sample;
  } feed_t;

  logic [1:0]  phase;
  logic        tick;           // high after edge u_i - 4
  logic [11:0] index;          // i while tick is high
  logic        take1;
  logic        take2;
  logic        record1_valid;
  logic        record2_valid;
  logic        record3_valid;
  logic [11:0] record1_index;
  logic [11:0] record2_index;
  logic [11:0] record3_index;
  logic        slot_block;
  logic        apply1;
  logic        apply2;
  logic [2:0]  apply1_epoch;
  logic [2:0]  apply2_epoch;
  logic [1:0]  side_accept;
  logic [1:0]  side_drop;

  // SEQUENCER
  // Record i is taken by the tiles at edge u_i = r + 8 + 4i. The phase is
  // zero after the last reset edge r + 1, so the first tick follows r + 4.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= '0;
      tick <= 1'b0;
      index <= '0;
    end else begin
      phase <= phase + 2'd1;
      tick <= phase == 2'd2;
      if (tick)
        index <= index + 12'd1;
    end
  end

  // RECORD STROBE
  // Pipelines that carry the same tick are kept apart, so that each can be
  // placed along its own route.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      take1 <= 1'b0;
      take2 <= 1'b0;
    end else begin
      take1 <= tick;
      take2 <= take1;
    end
  end

  for (genvar lane = 0; lane < 8; lane++) begin : gen_take
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        rec_take[lane] <= 1'b0;
      else
        rec_take[lane] <= take2;
    end
  end

  // DAC RECORD PORT
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      record1_valid <= 1'b0;
      record2_valid <= 1'b0;
      record3_valid <= 1'b0;
      dac_record_valid <= 1'b0;
      dac_record_index <= '0;
    end else begin
      record1_valid <= tick;
      record2_valid <= record1_valid;
      record3_valid <= record2_valid;
      dac_record_valid <= record3_valid;
      if (record3_valid)
        dac_record_index <= record3_index;
    end
  end

  always_ff @(posedge clk) begin
    if (tick)
      record1_index <= index;
    if (record1_valid)
      record2_index <= record1_index;
    if (record2_valid)
      record3_index <= record2_index;
  end

  // LOOKUP SLOTS
  // A request popped at edge y reads its SRAM at edge y + 5. Pops are held
  // back at u_i - 2, which would read at the record write edge u_i + 3.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      slot_block <= 1'b0;
    else
      slot_block <= tick;
  end

  assign obs_read_enable = !slot_block;

  // SIDES
  // Side 0 holds lanes 0 to 3 and the west SRAMs, side 1 lanes 4 to 7 and
  // the east SRAMs. Both have the same depth, so a lookup takes the same
  // number of edges on either side.
  for (genvar side = 0; side < 2; side++) begin : gen_side
    logic [5:1]       write_valid;
    logic [5:1][11:0] write_index;
    logic             slot_now;
    logic [7:0]       slot_address;
    logic [7:0]       last_address;
    logic [3:1]       request_valid;
    request_t [3:1]   request;
    logic             look_valid;
    request_t         look;
    logic             found_valid;
    logic             found_held;
    request_t         found;
    logic [3:0]       held;
    logic [43:0]      word;
    logic             accept;
    logic [3:0]       feed_valid;
    feed_t            feed;

    // Record write slots
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        write_valid <= '0;
        slot_now <= 1'b0;
      end else begin
        write_valid <= {write_valid[4:1], tick};
        slot_now <= write_valid[5];
      end
    end

    always_ff @(posedge clk) begin
      if (tick)
        write_index[1] <= index;
      for (int n = 2; n <= 5; n++)
        if (write_valid[n-1])
          write_index[n] <= write_index[n-1];
      if (write_valid[5])
        slot_address <= write_index[5][7:0];
      if (slot_now)
        last_address <= slot_address;
    end

    // Lookup requests
    always_ff @(posedge clk) begin
      if (reset)
        request_valid <= '0;
      else
        request_valid <= {request_valid[2:1], obs_valid && obs_lane[2] == side[0]};
    end

    always_ff @(posedge clk) begin
      if (obs_valid && obs_lane[2] == side[0]) begin
        request[1].lane <= obs_lane[1:0];
        request[1].index <= obs_index;
        request[1].sample <= obs_sample;
      end
      for (int n = 2; n <= 3; n++)
        if (request_valid[n-1])
          request[n] <= request[n-1];
    end

    // Lanes
    for (genvar n = 0; n < 4; n++) begin : gen_lane
      localparam int LANE = 4 * side + n;

      logic        gate_copy;
      logic        mute_copy;
      logic        captured;
      logic [15:0] captured_target;
      logic [23:0] captured_state;
      logic [8:0]  count;          // records written since reset or unmute, up to 256
      logic [7:0]  distance;

      // A record counts only if the tile's gate was open at the edge that made it.
      always_ff @(posedge clk) begin
        if (reset) begin
          gate_copy <= 1'b0;
          captured <= 1'b0;
        end else begin
          gate_copy <= gate_enable[LANE];
          captured <= rec_valid[LANE] && gate_copy;
        end
      end

      (* keep *)
      always_ff @(posedge clk) begin
        if (reset)
          mute_copy <= 1'b0;
        else
          mute_copy <= mute[LANE];
      end

      always_ff @(posedge clk) begin
        if (rec_valid[LANE]) begin
          captured_target <= rec_target[LANE];
          captured_state <= rec_state[LANE];
        end
      end

      // SRAM port
      always_ff @(posedge clk) begin
        if (reset) begin
          sram_enable[LANE] <= 1'b0;
          sram_write[LANE] <= 1'b0;
        end else if (write_valid[5]) begin
          sram_enable[LANE] <= captured;
          sram_write[LANE] <= captured;
        end else begin
          sram_enable[LANE] <= request_valid[3] && request[3].lane == 2'(n);
          sram_write[LANE] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (write_valid[5]) begin
          sram_address[LANE] <= write_index[5][7:0];
          sram_write_data[LANE] <= {write_index[5][11:8], captured_target, captured_state};
        end else if (request_valid[3] && request[3].lane == 2'(n)) begin
          sram_address[LANE] <= request[3].index[7:0];
        end
      end

      // Records held
      // A record slot that this lane did not write restarts the count, so
      // the last count slots are always records of this lane.
      always_ff @(posedge clk) begin
        if (reset || mute_copy)
          count <= '0;
        else if (slot_now && !sram_write[LANE])
          count <= '0;
        else if (slot_now && !count[8])
          count <= count + 9'd1;
      end

      assign distance = last_address - look.index[7:0];
      assign held[n] = (count[8] || {1'b0, distance} < count) && !mute_copy;
    end

    // Lookup
    always_ff @(posedge clk) begin
      if (reset) begin
        look_valid <= 1'b0;
        found_valid <= 1'b0;
      end else begin
        look_valid <= request_valid[3];
        found_valid <= look_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (request_valid[3])
        look <= request[3];
      if (look_valid) begin
        found <= look;
        found_held <= held[look.lane];
      end
    end

    assign word = sram_read_data[4*side + int'(found.lane)];
    assign accept = found_valid && found_held && word[43:40] == found.index[11:8];

    // Feed to the tiles
    always_ff @(posedge clk) begin
      if (reset) begin
        side_accept[side] <= 1'b0;
        side_drop[side] <= 1'b0;
        feed_valid <= '0;
      end else begin
        side_accept[side] <= accept;
        side_drop[side] <= found_valid && !accept;
        feed_valid <= accept ? 4'b0001 << found.lane : 4'b0000;
      end
    end

    // The tag compare gates only the valids, so the SRAM data has a short
    // path to the feed register.
    always_ff @(posedge clk) begin
      if (found_valid) begin
        feed.epoch <= found.index[8:6];
        feed.target <= word[39:24];
        feed.state <= word[23:0];
        feed.sample <= found.sample;
      end
    end

    for (genvar k = 0; k < 2; k++) begin : gen_column
      localparam int COLUMN = 2 * side + k;

      logic [1:0] column_valid;
      feed_t      column_feed;

      always_ff @(posedge clk) begin
        if (reset) begin
          column_valid <= '0;
          lms_valid[2*COLUMN +: 2] <= '0;
        end else begin
          column_valid <= feed_valid[2*k +: 2];
          lms_valid[2*COLUMN +: 2] <= column_valid;
        end
      end

      always_ff @(posedge clk) begin
        if (|feed_valid[2*k +: 2])
          column_feed <= feed;
        if (|column_valid) begin
          column_lms_epoch[COLUMN] <= column_feed.epoch;
          column_lms_target[COLUMN] <= column_feed.target;
          column_lms_state[COLUMN] <= column_feed.state;
          column_lms_sample[COLUMN] <= column_feed.sample;
        end
      end
    end
  end

  // LOOKUP COUNTS
  // At most one request is popped per edge and both sides have the same
  // depth, so the two sides never report at the same edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_pulse <= 1'b0;
      drop_lookup_pulse <= 1'b0;
    end else begin
      accepted_pulse <= |side_accept;
      drop_lookup_pulse <= |side_drop;
    end
  end

  // EPOCH APPLY
  // The tick of record i + 4 falls at u_i + 12, so the tiles sample the
  // apply of epoch (i / 64) - 5 at u_i + 16.
  always_ff @(posedge clk) begin
    if (reset) begin
      apply1 <= 1'b0;
      apply2 <= 1'b0;
    end else begin
      apply1 <= tick && index[5:0] == 6'd4;
      apply2 <= apply1;
    end
  end

  always_ff @(posedge clk) begin
    apply1_epoch <= index[8:6] - 3'd5;
    apply2_epoch <= apply1_epoch;
  end

  for (genvar column = 0; column < 4; column++) begin : gen_apply
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        column_lms_apply[column] <= 1'b0;
      else
        column_lms_apply[column] <= apply2;
      column_lms_apply_epoch[column] <= apply2_epoch;
    end
  end

endmodule
