// Self-checking testbench of dpd_top against the reference model's vectors.
`timescale 1ns/1ps

module dpd_top_tb;

  localparam int CORE_DEPTH = 81920;
  localparam int MON_DEPTH = 81920;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] NONE = 32'hffffffff;

  // CORE INPUT LINE
  localparam int IN_CFG_DATA = 512;
  localparam int IN_CFG_VALID = 544;
  localparam int IN_VALID = 545;
  localparam int IN_RST_N = 546;

  // EXPECTED LINE
  localparam int EXP_VALID = 2048;             // dac_valid[7:0], lane 0 lowest
  localparam int EXP_INDEX = 2056;             // dac_record_index[11:0]
  localparam int EXP_RSP_DATA = 2068;          // fr_rsp_data[31:0]
  localparam int EXP_RECORD_VALID = 2100;
  localparam int EXP_RSP_VALID = 2101;
  localparam int EXP_READY = 2102;
  localparam int EXP_CHECK = 2103;
  localparam int EXP_MODE = 2104;              // rsp_mode[1:0]

  localparam logic [2107:0] ALWAYS_MASK = {5'b0, 3'b111, 44'b0, {2056{1'b1}}};
  localparam logic [2107:0] INDEX_MASK = {8'b0, 32'b0, 12'hfff, 2056'b0};
  localparam logic [2107:0] RSP_DATA_MASK = {8'b0, 32'hffffffff, 12'b0, 2056'b0};

  // MONITOR INPUT LINE
  localparam int MON_INDEX = 10;
  localparam int MON_LANE = 22;
  localparam int MON_VALID = 25;
  localparam int MON_RST_N = 26;

  // PORTS
  logic core_clk = 1'b0;
  logic mon_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fr_valid = 1'b0;
  logic [511:0] fr_data = '0;
  logic fr_cfg_valid = 1'b0;
  logic [31:0] fr_cfg_data = '0;
  logic mon_rst_n = 1'b0;
  logic obs_valid = 1'b0;
  logic [2:0] obs_lane = '0;
  logic [11:0] obs_index = '0;
  logic [9:0] obs_sample = '0;

  wire fr_rsp_valid;
  wire [31:0] fr_rsp_data;
  wire fr_ready;
  wire [7:0] dac_valid;
  wire [2047:0] dac_data;                      // lane L in [256L+255:256L]
  wire dac_record_valid;
  wire [11:0] dac_record_index;
  wire [51:0] scan_out;

  dpd_top dut (
    .core_clk         (core_clk),
    .rst_n            (rst_n),
    .fr_valid         (fr_valid),
    .fr_data          (fr_data),
    .fr_cfg_valid     (fr_cfg_valid),
    .fr_cfg_data      (fr_cfg_data),
    .fr_rsp_valid     (fr_rsp_valid),
    .fr_rsp_data      (fr_rsp_data),
    .fr_ready         (fr_ready),
    .dac0_valid       (dac_valid[0]),
    .dac0_data        (dac_data[255:0]),
    .dac1_valid       (dac_valid[1]),
    .dac1_data        (dac_data[511:256]),
    .dac2_valid       (dac_valid[2]),
    .dac2_data        (dac_data[767:512]),
    .dac3_valid       (dac_valid[3]),
    .dac3_data        (dac_data[1023:768]),
    .dac4_valid       (dac_valid[4]),
    .dac4_data        (dac_data[1279:1024]),
    .dac5_valid       (dac_valid[5]),
    .dac5_data        (dac_data[1535:1280]),
    .dac6_valid       (dac_valid[6]),
    .dac6_data        (dac_data[1791:1536]),
    .dac7_valid       (dac_valid[7]),
    .dac7_data        (dac_data[2047:1792]),
    .dac_record_valid (dac_record_valid),
    .dac_record_index (dac_record_index),
    .mon_clk          (mon_clk),
    .mon_rst_n        (mon_rst_n),
    .obs_valid        (obs_valid),
    .obs_lane         (obs_lane),
    .obs_index        (obs_index),
    .obs_sample       (obs_sample),
    .scan_en          (1'b0),
    .scan_in          (52'b0),
    .scan_out         (scan_out)
  );

  // VECTORS
  logic [551:0] core_in [0:CORE_DEPTH-1];
  logic [2107:0] core_exp [0:CORE_DEPTH-1];
  logic [27:0] mon_in [0:MON_DEPTH-1];
  logic [31:0] meta [0:7];

  // RUN STATE
  string test_name;
  int half_ps;
  int mon_half_ps;
  int core_lines;
  int mon_lines;
  int mismatches = 0;
  int errors = 0;
  bit finished = 1'b0;
  bit format_reported = 1'b0;
  logic [31:0] response_sum = '0;

  longint load_start = -1;
  longint load_end = -1;
  longint idle_start = -1;
  longint idle_end = -1;
  longint probe_edge = -1;
  longint latency = -1;
  int valid_words [0:7] = '{0, 0, 0, 0, 0, 0, 0, 0};

  function automatic longint edge_or_none(input logic [31:0] word);
    return (word === NONE) ? -1 : longint'(word);
  endfunction

  function automatic longint edge_ns(input longint core_edge);
    return (longint'(half_ps) * (2 * core_edge + 1) + 500) / 1000;
  endfunction

  task automatic format_error(input string what);
    errors++;
    if (!format_reported)
      $display("ERROR vector format: %s", what);
    format_reported = 1'b1;
  endtask

  task automatic mismatch(input int line, input string signal, input int lane, input int sample,
                          input logic [31:0] expected, input logic [31:0] got);
    string lane_text;
    string sample_text;

    mismatches++;
    if (mismatches <= REPORT_LIMIT) begin
      lane_text = "-";
      if (lane >= 0)
        lane_text = $sformatf("%0d", lane);
      sample_text = "-";
      if (sample >= 0)
        sample_text = $sformatf("%0d", sample);
      $display("MISMATCH edge %0d %s lane %s sample %s expected %0h got %0h",
               line, signal, lane_text, sample_text, expected, got);
    end
    if (mismatches == REPORT_LIMIT + 1)
      $display("further mismatches are counted but not printed");
  endtask

  // LOADING
  task automatic load_vectors(output bit ok);
    string folder;

    ok = 1'b0;
    folder = {"build/vectors/", test_name};
    meta[0] = '0;
    meta[1] = '0;
    meta[7] = '0;
    $readmemh({folder, "/meta.hex"}, meta);
    core_lines = int'(meta[0]);
    mon_lines = int'(meta[1]);
    if (meta[0] === '0 || meta[1] === '0 || $isunknown(meta[0]) || $isunknown(meta[1])) begin
      $display("ERROR %s/meta.hex is missing or gives no core or monitor lines", folder);
      return;
    end
    if (meta[0] > CORE_DEPTH || meta[1] > MON_DEPTH) begin
      $display("ERROR %0d core lines and %0d monitor lines exceed the bench's %0d and %0d",
               meta[0], meta[1], CORE_DEPTH, MON_DEPTH);
      return;
    end

    // The pad bits above the fields are set in the last line and the one after it, so that a
    // short or long file shows up after loading.
    core_in[core_lines - 1][551:547] = '1;
    core_exp[core_lines - 1][2107:2106] = '1;
    mon_in[mon_lines - 1][27] = 1'b1;
    if (core_lines < CORE_DEPTH) begin
      core_in[core_lines][551:547] = '1;
      core_exp[core_lines][2107:2106] = '1;
    end
    if (mon_lines < MON_DEPTH)
      mon_in[mon_lines][27] = 1'b1;

    $readmemh({folder, "/core_in.hex"}, core_in);
    $readmemh({folder, "/core_exp.hex"}, core_exp);
    $readmemh({folder, "/mon_in.hex"}, mon_in);

    if (core_in[core_lines - 1][551:547] !== '0 || core_exp[core_lines - 1][2107:2106] !== '0
        || mon_in[mon_lines - 1][27] !== 1'b0) begin
      $display("ERROR %s holds fewer lines than meta.hex gives, or is missing", folder);
      return;
    end
    if ((core_lines < CORE_DEPTH && (core_in[core_lines][551:547] !== '1 || core_exp[core_lines][2107:2106] !== '1))
        || (mon_lines < MON_DEPTH && mon_in[mon_lines][27] !== 1'b1)) begin
      $display("ERROR %s holds more lines than meta.hex gives", folder);
      return;
    end

    load_start = edge_or_none(meta[2]);
    load_end = edge_or_none(meta[3]);
    idle_start = edge_or_none(meta[4]);
    idle_end = edge_or_none(meta[5]);
    probe_edge = edge_or_none(meta[6]);
    mon_half_ps = int'(meta[7]);
    if ($isunknown(meta[7]) || meta[7] == '0) begin
      $display("ERROR meta.hex gives no mon_clk half period");
      return;
    end
    if ((load_start < 0) != (load_end < 0) || load_end < load_start || (load_start >= 0 && load_end == load_start)
        || (idle_start < 0) != (idle_end < 0) || idle_end < idle_start) begin
      $display("ERROR meta.hex gives a window with one end missing or reversed");
      return;
    end
    ok = 1'b1;
  endtask

  // DRIVERS
  task automatic drive_core(input int line);
    logic [551:0] word;

    word = core_in[line];
    if (word[551:547] !== '0)
      format_error($sformatf("core_in line %0d has pad bits %b", line, word[551:547]));
    rst_n = word[IN_RST_N];
    fr_valid = word[IN_VALID];
    fr_cfg_valid = word[IN_CFG_VALID];
    fr_cfg_data = word[IN_CFG_DATA +: 32];
    fr_data = word[511:0];
  endtask

  task automatic drive_monitor(input int line);
    logic [27:0] word;

    word = mon_in[line];
    if (word[27] !== 1'b0)
      format_error($sformatf("mon_in line %0d has pad bit set", line));
    mon_rst_n = word[MON_RST_N];
    obs_valid = word[MON_VALID];
    obs_lane = word[MON_LANE +: 3];
    obs_index = word[MON_INDEX +: 12];
    obs_sample = word[9:0];
  endtask

  // CHECKER
  task automatic report_fields(input int line, input logic [2107:0] expected, input logic [2107:0] got,
                               input logic [2107:0] mask);
    if (expected[EXP_READY] !== got[EXP_READY])
      mismatch(line, "fr_ready", -1, -1, 32'(expected[EXP_READY]), 32'(got[EXP_READY]));
    if (expected[EXP_RSP_VALID] !== got[EXP_RSP_VALID])
      mismatch(line, "fr_rsp_valid", -1, -1, 32'(expected[EXP_RSP_VALID]), 32'(got[EXP_RSP_VALID]));
    if (mask[EXP_RSP_DATA] && expected[EXP_RSP_DATA +: 32] !== got[EXP_RSP_DATA +: 32])
      mismatch(line, "fr_rsp_data", -1, -1, expected[EXP_RSP_DATA +: 32], got[EXP_RSP_DATA +: 32]);
    if (expected[EXP_RECORD_VALID] !== got[EXP_RECORD_VALID])
      mismatch(line, "dac_record_valid", -1, -1, 32'(expected[EXP_RECORD_VALID]), 32'(got[EXP_RECORD_VALID]));
    if (mask[EXP_INDEX] && expected[EXP_INDEX +: 12] !== got[EXP_INDEX +: 12])
      mismatch(line, "dac_record_index", -1, -1, 32'(expected[EXP_INDEX +: 12]), 32'(got[EXP_INDEX +: 12]));

    for (int lane = 0; lane < 8; lane++) begin
      if (expected[EXP_VALID + lane] !== got[EXP_VALID + lane])
        mismatch(line, "dac_valid", lane, -1, 32'(expected[EXP_VALID + lane]), 32'(got[EXP_VALID + lane]));
      if (expected[256 * lane +: 256] !== got[256 * lane +: 256])
        for (int sample = 0; sample < 32; sample++)
          if (expected[256 * lane + 8 * sample +: 8] !== got[256 * lane + 8 * sample +: 8])
            mismatch(line, "dac_data", lane, sample, 32'(expected[256 * lane + 8 * sample +: 8]),
                     32'(got[256 * lane + 8 * sample +: 8]));
    end
  endtask

  task automatic check_line(input int line);
    logic [2107:0] expected;
    logic [2107:0] got;
    logic [2107:0] mask;
    logic [1:0] mode;

    expected = core_exp[line];
    if (expected[2107:2106] !== '0 || $isunknown(expected[EXP_CHECK]))
      format_error($sformatf("core_exp line %0d has pad bits %b", line, expected[2107:2106]));

    got = {5'b0, fr_ready, fr_rsp_valid, dac_record_valid, fr_rsp_data, dac_record_index, dac_valid, dac_data};
    mode = expected[EXP_MODE +: 2];
    mask = ALWAYS_MASK;
    if (expected[EXP_RECORD_VALID])
      mask = mask | INDEX_MASK;
    if (expected[EXP_RSP_VALID] && mode == 2'd1)
      mask = mask | RSP_DATA_MASK;

    // Whole lines are compared first, and fields are unpacked only on a difference.
    if (expected[EXP_CHECK] === 1'b1 && ((got ^ expected) & mask) !== '0)
      report_fields(line, expected, got, mask);

    // Responses whose fields only add up to a known total
    if (expected[EXP_CHECK] === 1'b1 && expected[EXP_RSP_VALID] && mode[1]) begin
      response_sum = response_sum + 32'(got[EXP_RSP_DATA + 8 +: 14]);
      if (mode == 2'd3) begin
        if (response_sum !== 32'(expected[EXP_RSP_DATA + 8 +: 14]))
          mismatch(line, "fr_rsp_data[21:8] sum", -1, -1, 32'(expected[EXP_RSP_DATA + 8 +: 14]), response_sum);
        response_sum = '0;
      end
    end

    // Figures
    if (load_start >= 0 && line >= load_start && line < load_end)
      for (int lane = 0; lane < 8; lane++)
        valid_words[lane] += (dac_valid[lane] === 1'b1) ? 1 : 0;
    if (probe_edge >= 0 && latency < 0 && line > probe_edge && dac_valid[0] === 1'b1)
      latency = line - probe_edge + 1;
  endtask

  // VERDICT
  task automatic conclude(input bit loaded);
    real smallest;
    real rate;

    if (loaded && load_start >= 0) begin
      smallest = 1.0e9;
      for (int lane = 0; lane < 8; lane++) begin
        rate = real'(valid_words[lane]) * 32.0 / real'(load_end - load_start);
        if (rate < smallest)
          smallest = rate;
      end
      $display("FIGURE lane_samples_per_cycle %.3f", smallest);
      $display("FIGURE load_start_ns %0d", edge_ns(load_start));
      $display("FIGURE load_end_ns %0d", edge_ns(load_end));
    end
    if (loaded && idle_start >= 0) begin
      $display("FIGURE idle_start_ns %0d", edge_ns(idle_start));
      $display("FIGURE idle_end_ns %0d", edge_ns(idle_end));
    end
    if (loaded && probe_edge >= 0) begin
      if (latency < 0) begin
        $display("ERROR latency probe: dac0_valid never rose after edge %0d", probe_edge);
        errors++;
      end else begin
        $display("FIGURE latency_cycles %0d", latency);
      end
    end

    finished = 1'b1;
    if (mismatches == 0 && errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches, %0d other errors", mismatches, errors);
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin
    real period_ns;
    bit loaded;

    // Run state is set where it is declared. Verilator 5.046 was seen to fold a counter cleared
    // here into a constant in the code after the run loop.
    loaded = 1'b0;

    period_ns = 0.8888;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("core_clk period %.4f ns", period_ns);
    half_ps = $rtoi(period_ns * 500.0 + 0.5);

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=NAME given");
      errors++;
    end else begin
      load_vectors(loaded);
      if (!loaded)
        errors++;
    end

    if (loaded) begin
      $display("test %s: %0d core lines, %0d monitor lines, half periods %0d ps (core_clk) and %0d ps (mon_clk)",
               test_name, core_lines, mon_lines, half_ps, mon_half_ps);
      fork
        forever begin
          #(half_ps / 1000.0);
          core_clk = ~core_clk;
        end
        forever begin
          #(mon_half_ps / 1000.0);
          mon_clk = ~mon_clk;
        end
        begin
          for (int line = 0; ; line++) begin
            if (line < mon_lines)
              drive_monitor(line);
            else
              obs_valid = 1'b0;
            @(negedge mon_clk);
          end
        end
        begin
          #((core_lines + 1000) * 2 * half_ps / 1000.0);
          if (!finished) begin
            $display("ERROR watchdog: the run did not finish within %0d core cycles", core_lines + 1000);
            errors++;
            conclude(1'b0);
          end
        end
      join_none

      drive_core(0);
      for (int line = 0; line < core_lines; line++) begin
        @(negedge core_clk);
        check_line(line);
        if (line + 1 < core_lines)
          drive_core(line + 1);
      end
    end

    conclude(loaded);
  end

endmodule
