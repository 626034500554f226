// Eight-entry crossing FIFO for observations from mon_clk into core_clk.
module dpd_obs_fifo (
  input  logic        mon_clk,
  input  logic        mon_reset,
  input  logic        obs_valid,
  input  logic [2:0]  obs_lane,
  input  logic [11:0] obs_index,
  input  logic [9:0]  obs_sample,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        core_reset_n,     // synchronizer output, carried into mon_clk
  input  logic        read_enable,
  output logic        out_valid,
  output logic [2:0]  out_lane,
  output logic [11:0] out_index,
  output logic [9:0]  out_sample,
  output logic        drop_full_pulse,
  output logic        monitor_ready
);

  typedef struct packed {
    logic [2:0]  lane;
    logic [11:0] index;
    logic [9:0]  sample;
  } entry_t;

  function automatic logic [3:0] gray(input logic [3:0] binary);
    gray = binary ^ (binary >> 1);
  endfunction

  // MON_CLK SIDE
  logic             in_valid;
  entry_t           in_entry;
  entry_t [7:0]     storage;
  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_mon;
  logic             core_reset_mon_n;
  logic             ack_mon;
  logic             request;
  logic             zeroed;
  logic             write_open;
  logic             full;
  logic             drop_toggle;
  logic             status_open;

  // CORE_CLK SIDE
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_core;
  logic             request_core;
  logic             ack;
  logic             drop_toggle_core;
  logic             drop_toggle_seen;
  logic             empty;

  // INPUT REGISTERS
  // A sample is ignored when the edge two before it sampled mon_rst_n low.
  always_ff @(posedge mon_clk) begin
    if (mon_reset)
      in_valid <= 1'b0;
    else
      in_valid <= obs_valid;
  end

  always_ff @(posedge mon_clk) begin
    in_entry.lane <= obs_lane;
    in_entry.index <= obs_index;
    in_entry.sample <= obs_sample;
  end

  // SYNCHRONIZERS INTO MON_CLK
  dpd_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(mon_clk),
    .d  (read_gray),
    .q  (read_gray_mon)
  );

  dpd_sync u_core_reset_sync (
    .clk(mon_clk),
    .d  (core_reset_n),
    .q  (core_reset_mon_n)
  );

  dpd_sync u_ack_sync (
    .clk(mon_clk),
    .d  (ack),
    .q  (ack_mon)
  );

  // BOTH-HELD HANDSHAKE, MON_CLK SIDE
  // request and zeroed encode idle (00), request (10), zeroed (11) and
  // release (01). While both resets are seen the pair is forced from the
  // acknowledge alone, which also gives it a value from power-up.
  always_ff @(posedge mon_clk) begin
    if (mon_reset && !core_reset_mon_n) begin
      request <= 1'b1;
      zeroed <= ack_mon;
    end else begin
      case ({request, zeroed})
        2'b10: zeroed <= ack_mon;
        2'b11: request <= !(ack_mon && !mon_reset);
        2'b01: zeroed <= ack_mon;
        default: ;
      endcase
    end
  end

  // WRITE SIDE
  assign write_open = !request && !zeroed && core_reset_mon_n;
  assign full = write_gray == {~read_gray_mon[3:2], read_gray_mon[1:0]};

  always_ff @(posedge mon_clk) begin
    if (request && ack_mon) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (in_valid && write_open && !full) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge mon_clk) begin
    if (in_valid && write_open && !full)
      storage[write_binary[2:0]] <= in_entry;
  end

  // Drops cross as a toggle. It is cleared only while the core side holds.
  always_ff @(posedge mon_clk) begin
    if (request && ack_mon)
      drop_toggle <= 1'b0;
    else if (in_valid && write_open && full)
      drop_toggle <= !drop_toggle;
  end

  always_ff @(posedge mon_clk)
    status_open <= write_open && !mon_reset;

  // SYNCHRONIZERS INTO CORE_CLK
  dpd_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(core_clk),
    .d  (write_gray),
    .q  (write_gray_core)
  );

  dpd_sync u_request_sync (
    .clk(core_clk),
    .d  (request),
    .q  (request_core)
  );

  dpd_sync u_drop_sync (
    .clk(core_clk),
    .d  (drop_toggle),
    .q  (drop_toggle_core)
  );

  dpd_sync u_status_sync (
    .clk(core_clk),
    .d  (status_open),
    .q  (monitor_ready)
  );

  // BOTH-HELD HANDSHAKE, CORE_CLK SIDE
  // The read side answers every request, in reset or not, and holds its
  // pointer at zero until the request is withdrawn. The write side zeroes
  // its pointer only after it sees this acknowledge, so neither side ever
  // reads a pointer that is jumping.
  always_ff @(posedge core_clk)
    ack <= request_core;

  // READ SIDE
  assign empty = read_gray == write_gray_core;

  // In reset the read side discards one entry per edge up to the
  // synchronized write pointer.
  always_ff @(posedge core_clk) begin
    if (request_core) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (!empty && (core_reset || read_enable)) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= gray(read_binary + 4'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || request_core)
      out_valid <= 1'b0;
    else
      out_valid <= read_enable && !empty;
  end

  always_ff @(posedge core_clk) begin
    if (!request_core && read_enable && !empty) begin
      out_lane <= storage[read_binary[2:0]].lane;
      out_index <= storage[read_binary[2:0]].index;
      out_sample <= storage[read_binary[2:0]].sample;
    end
  end

  // DROP COUNT
  always_ff @(posedge core_clk)
    drop_toggle_seen <= drop_toggle_core;

  assign drop_full_pulse = (drop_toggle_core ^ drop_toggle_seen) && !ack && !core_reset;

endmodule
