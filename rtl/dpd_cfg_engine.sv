// Packet decode, top registers, tile access pipeline and responses.
module dpd_cfg_engine (
  input  logic             clk,
  input  logic             reset,
  input  logic             cfg_valid,          // C0
  input  logic [31:0]      cfg_data,
  input  logic [7:0][13:0] tile_rdata,
  input  logic             monitor_ready,
  input  logic             drop_full_pulse,
  input  logic             drop_lookup_pulse,
  input  logic             accepted_pulse,
  output logic             fr_rsp_valid,
  output logic [31:0]      fr_rsp_data,
  output logic [7:0]       mute,
  output logic [7:0]       access_window,
  output logic [7:0]       tile_cfg_valid,
  output logic [3:0]       column_cfg_write,   // one per column, for both of its tiles
  output logic [3:0][4:0]  column_cfg_addr,
  output logic [3:0][13:0] column_cfg_wdata
);

  localparam int TAPS = 4;  // must match the tile
  localparam int STAGES = 9;

  localparam logic [3:0] UNIT_TOP = 4'd8;
  localparam logic [3:0] UNIT_ALL = 4'd15;

  localparam logic [4:0] REG_MUTE = 5'h00;
  localparam logic [4:0] REG_STATUS = 5'h01;
  localparam logic [4:0] REG_DROP_FULL = 5'h02;
  localparam logic [4:0] REG_DROP_LOOKUP = 5'h03;
  localparam logic [4:0] REG_CRC_ERRORS = 5'h04;
  localparam logic [4:0] REG_ACCEPTED = 5'h05;

  localparam logic [4:0] TILE_COEF_B = 5'h08;
  localparam logic [4:0] TILE_COMMIT = 5'h10;
  localparam logic [4:0] TILE_LMS_ENABLE = 5'h14;
  localparam logic [4:0] TILE_STATE = 5'h15;

  typedef struct packed {
    logic        error;
    logic [3:0]  unit;
    logic [4:0]  address;
    logic [13:0] data;
  } response_t;

  logic        write;
  logic [3:0]  unit;
  logic [4:0]  address;
  logic [13:0] wdata;
  logic [7:0]  crc_received;
  logic [7:0]  crc_expected;
  logic        crc_ok;
  logic        tile_known;
  logic        top_known;
  logic        unit_error;
  logic        error;
  logic        top_write;
  logic [7:0]  tile_select;
  logic [13:0] top_rdata;
  response_t   response_first;

  logic [13:0] drop_full;
  logic [13:0] drop_lookup;
  logic [13:0] crc_errors;
  logic [13:0] accepted;

  logic [STAGES:1]      stage_valid;
  response_t [STAGES:1] stage;
  logic [7:0]           access1_mask;
  logic                 access1_write;
  logic [4:0]           access1_addr;
  logic [13:0]          access1_wdata;
  logic [7:0]           access2_mask;
  logic                 access2_write;
  logic [4:0]           access2_addr;
  logic [13:0]          access2_wdata;
  logic [7:0]           read3_mask;
  logic [7:0]           read4_mask;
  logic [7:0][13:0]     read_capture;
  logic [13:0]          read_merged;
  response_t            response_last;
  logic [7:0]           crc_response;

  // DECODE
  assign write = cfg_data[31];
  assign unit = cfg_data[30:27];
  assign address = cfg_data[26:22];
  assign wdata = cfg_data[21:8];
  assign crc_received = cfg_data[7:0];

  dpd_crc8 u_crc_check (
    .data(cfg_data[31:8]),
    .crc (crc_expected)
  );

  assign crc_ok = crc_expected == crc_received;

  always_comb begin
    tile_known = 1'b0;
    if (address < 5'(TAPS))
      tile_known = 1'b1;
    if (address >= TILE_COEF_B && address < TILE_COEF_B + 5'(TAPS))
      tile_known = 1'b1;
    if (address >= TILE_COMMIT && address <= TILE_LMS_ENABLE)
      tile_known = 1'b1;
    if (address == TILE_STATE && !write)
      tile_known = 1'b1;
  end

  assign top_known = address <= REG_ACCEPTED && !(write && address == REG_STATUS);

  always_comb begin
    if (!unit[3])
      unit_error = !tile_known;
    else if (unit == UNIT_TOP)
      unit_error = !top_known;
    else if (unit == UNIT_ALL)
      unit_error = !tile_known || !write;
    else
      unit_error = 1'b1;
  end

  assign error = !crc_ok || unit_error;
  assign top_write = cfg_valid && !error && unit == UNIT_TOP && write;

  always_comb begin
    tile_select = '0;
    if (cfg_valid && !error && !unit[3])
      tile_select[unit[2:0]] = 1'b1;
    if (cfg_valid && !error && unit == UNIT_ALL)
      tile_select = '1;
  end

  // TOP REGISTERS
  always_ff @(posedge clk) begin
    if (reset)
      mute <= '0;
    else if (top_write && address == REG_MUTE)
      mute <= wdata[7:0];
  end

  // A clear wins over an increment at the same edge.
  function automatic logic [13:0] count(input logic [13:0] value, input logic increment, input logic clear);
    if (clear)
      count = '0;
    else if (increment && value != '1)
      count = value + 14'd1;
    else
      count = value;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_full <= '0;
      drop_lookup <= '0;
      crc_errors <= '0;
      accepted <= '0;
    end else begin
      drop_full <= count(drop_full, drop_full_pulse, top_write && address == REG_DROP_FULL);
      drop_lookup <= count(drop_lookup, drop_lookup_pulse, top_write && address == REG_DROP_LOOKUP);
      crc_errors <= count(crc_errors, cfg_valid && !crc_ok, top_write && address == REG_CRC_ERRORS);
      accepted <= count(accepted, accepted_pulse, top_write && address == REG_ACCEPTED);
    end
  end

  always_comb begin
    case (address)
      REG_MUTE: top_rdata = {6'd0, mute};
      REG_STATUS: top_rdata = {13'd0, monitor_ready};
      REG_DROP_FULL: top_rdata = drop_full;
      REG_DROP_LOOKUP: top_rdata = drop_lookup;
      REG_CRC_ERRORS: top_rdata = crc_errors;
      REG_ACCEPTED: top_rdata = accepted;
      default: top_rdata = '0;
    endcase
  end

  // RESPONSE PIPELINE
  // Stage n holds the response to the packet sampled n edges before. Tile
  // read data joins at stage 6.
  always_comb begin
    response_first.error = error;
    response_first.unit = unit;
    response_first.address = address;
    if (error)
      response_first.data = '0;
    else if (write)
      response_first.data = wdata;
    else if (unit == UNIT_TOP)
      response_first.data = top_rdata;
    else
      response_first.data = '0;
  end

  always_comb begin
    read_merged = '0;
    for (int lane = 0; lane < 8; lane++)
      read_merged = read_merged | read_capture[lane];
  end

  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[STAGES-1:1], cfg_valid};
  end

  always_ff @(posedge clk) begin
    stage[1] <= response_first;
    for (int n = 2; n <= STAGES; n++)
      stage[n] <= stage[n-1];
    stage[6].data <= stage[5].data | read_merged;
  end

  assign response_last = stage[STAGES];

  dpd_crc8 u_crc_response (
    .data({response_last.error, response_last.unit, response_last.address, response_last.data}),
    .crc (crc_response)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fr_rsp_valid <= 1'b0;
      fr_rsp_data <= '0;
    end else begin
      fr_rsp_valid <= stage_valid[STAGES];
      if (stage_valid[STAGES])
        fr_rsp_data <= {response_last, crc_response};
      else
        fr_rsp_data <= '0;
    end
  end

  // TILE ACCESS
  // The access is on the tile ports after the third edge and is sampled by
  // the tile at the fourth. Its gate is opened from the second.
  always_ff @(posedge clk) begin
    if (reset) begin
      access1_mask <= '0;
      access2_mask <= '0;
      tile_cfg_valid <= '0;
      read3_mask <= '0;
      read4_mask <= '0;
    end else begin
      access1_mask <= tile_select;
      access2_mask <= access1_mask;
      tile_cfg_valid <= access2_mask;
      read3_mask <= access2_mask & {8{!access2_write}};
      read4_mask <= read3_mask;
    end
  end

  always_ff @(posedge clk) begin
    access1_write <= write;
    access1_addr <= address;
    access1_wdata <= wdata;
    access2_write <= access1_write;
    access2_addr <= access1_addr;
    access2_wdata <= access1_wdata;
  end

  assign access_window = access2_mask;

  for (genvar column = 0; column < 4; column++) begin : gen_column
    always_ff @(posedge clk) begin
      if (access2_mask[2*column] || access2_mask[2*column+1]) begin
        column_cfg_write[column] <= access2_write;
        column_cfg_addr[column] <= access2_addr;
        column_cfg_wdata[column] <= access2_wdata;
      end
    end
  end

  // TILE READ DATA
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (reset || !read4_mask[lane])
        read_capture[lane] <= '0;
      else
        read_capture[lane] <= tile_rdata[lane];
    end
  end

endmodule
