// ============================================================================
// occupancy_runner.sv    stimulus, expected reports and checks of the bench
// ============================================================================

`timescale 1ns / 1ps

package occupancy_runner_pkg;

  import occupancy_pkg::PEAK_COUNT;
  import occupancy_model_pkg::*;

  class occupancy_runner;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam real LINK_PERIOD_NS = 10.0;

    // Core cycles from a frame's last word until its scan ends
    localparam int OVERRUN_EDGE_CYCLES = 3110;

    // Overhead camera: 3 m above the floor, 300 px focal length at 320 px,
    // 50 mm cells, 10 mm height units
    localparam real CAMERA_MM       = 3000.0;
    localparam real FOCAL_PX        = 300.0;
    localparam real BASELINE_MM     = 120.0;
    localparam real CELL_MM         = 50.0;
    localparam real HEIGHT_UNIT_MM  = 10.0;
    localparam real PERSON_RADIUS   = 250.0;

    // Expectation flags
    localparam int MAY_OVERRUN  = 1;
    localparam int MAY_LOSE     = 2;
    localparam int MUST_OVERRUN = 4;
    localparam int MUST_LOSE    = 8;

    // Link reset positions within a line
    localparam int AT_HEADER   = 0;
    localparam int AT_FIRST    = 1;
    localparam int AT_MIDDLE   = 2;
    localparam int AT_LAST     = 3;
    localparam int AT_IDLE     = 4;
    localparam int AT_REGISTER = 5;
    localparam int AT_SCAN     = 6;

    // Outcomes of a header cut by link_rst_n, and the window around an edge
    // in which a core_clk rise can count either way
    localparam int  CUT_LOST       = 0;
    localparam int  CUT_COUNTED    = 1;
    localparam int  CUT_PARSED     = 2;
    localparam real EDGE_WINDOW_NS = 0.5;

    typedef struct {
      occupancy_report report;
      int              flags;
      int              extra_pixels;
      int              fewer_pixels;
      int              lossy_words;
      int              length_slack;
      int              packet_slack;
    } expectation_t;

    // ========================================================================
    // Bench state
    // ========================================================================

    occupancy_model  model;
    expectation_t    expected [$];
    byte unsigned    received [$];

    string       test_name;
    int          seed;
    real         core_period;
    real         watchdog_ns;
    int          failures;
    int          max_failures;
    int          reports_checked;
    bit          collecting;
    int          settled;
    bit          started;
    bit          plant_mismatch;

    // Frame timing for the overrun rules
    real         previous_end_ns;
    bit          previous_may_overrun;
    int          next_flags;

    // Counter tolerances: carry from the previous report, slack from a cut
    int          carry [3];
    int          slack [3];
    int          slack_reports;

    // Packets that the next report may count or not
    int          packet_slack_next;

    // Reports that the chip may drop for a full report queue
    bit          report_gaps;
    int          reports_skipped;

    // Words that the link FIFO may lose, and the losses reported
    int          lossy_words;
    int          overflows_reported;
    int          pixels_missing;

    // Edge times and held reports of a link cut
    real          link_rises [$];
    real          core_rises [$];
    bit           recording;
    bit           holding;
    byte unsigned held_bytes [$];
    int           held_sizes [$];
    string        outcome_names [3] = '{"lost", "counted", "parsed"};

    // packet_errors of each report checked, for the link reset summaries
    string        packet_log;
    int           last_packet_errors;

    // Throughput
    real         pixel_time_ns;
    longint      pixels_reported;
    bit          measure_pixels;
    bit          link_ignored;

    // Scene
    real         person_x [$];
    real         person_y [$];
    real         person_height [$];
    real         person_speed_x [$];
    real         person_speed_y [$];
    int          scene_width;
    int          scene_height;

    virtual occupancy_pins pins;

    function new(virtual occupancy_pins pins);
      this.pins = pins;
      model     = new();
    endfunction

    // ========================================================================
    // Failures
    // ========================================================================

    function void fail(string message);
      $display("BENCH FAIL: %s (at %0.1f ns)", message, $realtime);
      failures++;
      if (failures >= max_failures) begin
        $display("BENCH FAIL: stopped after %0d failures", failures);
        end_run(1'b1);
      end
    endfunction

    // Every end of a run comes here, after its verdict line. A failed run
    // ends through $fatal, so that either simulator exits with a non-zero
    // status, and a passed one ends with $finish.
    function void end_run(bit failed);
      if (failed)
        $fatal(1, "failed run of test %s, exit status non-zero", test_name);
      $finish;
    endfunction

    // ========================================================================
    // Report checks
    // ========================================================================

    function string report_text(byte unsigned data [$]);
      string text;
      text = "";
      foreach (data[i])
        text = {text, $sformatf("%02h", data[i]), (i == 12 || i > 12 && (i - 12) % 4 == 0) ? " | " : " "};
      return text;
    endfunction

    function int field(byte unsigned data [$], int first, int count);
      int value;
      value = 0;
      for (int i = count - 1; i >= 0; i--)
        value = (value << 8) | data[first + i];
      return value;
    endfunction

    // One counter with its tolerances; index 0 length, 1 packet, 2 FIFO
    function void check_counter(int index, string name, int got, int want, bit may_defer,
                                          int frame);
      int low;
      int high;
      want = want + carry[index];
      low  = may_defer ? want - 1 : want;
      high = want + slack[index];
      if (got < low || got > high) begin
        fail($sformatf("frame %0d %s is %0d, expected %0d%s", frame, name, got, want,
                       high > low ? $sformatf(" (%0d to %0d allowed)", low, high) : ""));
        carry[index] = 0;
        return;
      end
      carry[index] = got < want ? want - got : 0;
      if (got > want)
        slack[index] -= got - want;
    endfunction

    function void check_report(byte unsigned got [$]);
      expectation_t    entry;
      occupancy_report want;
      byte unsigned    want_bytes [$];
      int              frame;
      int              status;
      int              peaks;
      int              pixels;
      int              points;
      bit              overrun;
      bit              lost;
      int              overflows;
      int              failures_before;

      if (holding) begin
        foreach (got[i])
          held_bytes.push_back(got[i]);
        held_sizes.push_back(got.size());
        return;
      end

      failures_before = failures;
      if (expected.size() == 0) begin
        fail($sformatf("report with no frame to expect: %s", report_text(got)));
        return;
      end
      entry = expected.pop_front();

      // A frame that ends while four reports wait gets none. Skip to the
      // frame received, but never back.
      if (report_gaps && got.size() >= 2 && field(got, 0, 2) != int'(entry.report.frame)) begin
        foreach (expected[i])
          if (int'(expected[i].report.frame) == field(got, 0, 2)) begin
            reports_skipped += i + 1;
            repeat (i) void'(expected.pop_front());
            entry = expected.pop_front();
            carry = '{0, 0, 0};
            break;
          end
      end
      want = entry.report;
      reports_checked++;
      // +plant_mismatch expects one pixel more in the first report, a planted
      // failure that shows the verdict and the exit status of a failed run
      if (plant_mismatch && reports_checked == 1)
        want.pixels++;
      want.bytes(want_bytes);

      // Structure
      if (got.size() < HEADER_BYTES) begin
        fail($sformatf("report of %0d bytes, shorter than its header: %s", got.size(), report_text(got)));
        return;
      end
      peaks = got[12];
      if (got.size() != HEADER_BYTES + 4 * peaks) begin
        fail($sformatf("report of %0d bytes with %0d peaks: %s", got.size(), peaks, report_text(got)));
        return;
      end
      if (peaks > PEAK_COUNT)
        fail($sformatf("report lists %0d peaks, more than PEAK_COUNT %0d", peaks, PEAK_COUNT));

      frame   = field(got, 0, 2);
      status  = got[2];
      pixels  = field(got, 3, 3);
      points  = field(got, 6, 3);
      overrun = status[2];
      lost    = status[3];
      if (measure_pixels)
        pixels_reported += pixels;

      // Header
      if (frame != int'(want.frame))
        fail($sformatf("report frame number %0d, expected %0d", frame, want.frame));
      if (status[7:4] != 0)
        fail($sformatf("frame %0d status %02h has unused bits set", want.frame, status));
      if (status[0] != want.learning)
        fail($sformatf("frame %0d learning bit %0d, expected %0d", want.frame, status[0], want.learning));
      if (status[1] != want.incomplete)
        fail($sformatf("frame %0d incomplete bit %0d, expected %0d", want.frame, status[1], want.incomplete));
      if (overrun && (entry.flags & (MAY_OVERRUN | MUST_OVERRUN)) == 0)
        fail($sformatf("frame %0d reports an overrun that its timing does not allow", want.frame));
      if (!overrun && (entry.flags & MUST_OVERRUN) != 0)
        fail($sformatf("frame %0d ended during the previous scan but reports no overrun", want.frame));
      if (lost && (entry.flags & (MAY_LOSE | MUST_LOSE)) == 0 && !want.cut)
        fail($sformatf("frame %0d reports points lost that its timing does not allow", want.frame));
      if (!lost && (entry.flags & MUST_LOSE) != 0)
        fail($sformatf("frame %0d started before both grids were clear but reports no points lost",
                       want.frame));

      // Lost pixel words show in fifo_overflows instead
      overflows = got[11];
      if (entry.lossy_words > 0) begin
        if (pixels <= int'(want.pixels) && pixels >= int'(want.pixels) - entry.lossy_words)
          pixels_missing += int'(want.pixels) - pixels;
        if (got[11] >= want.fifo_overflows && got[11] <= want.fifo_overflows + entry.lossy_words) begin
          overflows_reported += got[11] - want.fifo_overflows;
          overflows = want.fifo_overflows;
        end
        entry.fewer_pixels += entry.lossy_words;
      end

      if (pixels < int'(want.pixels) - entry.fewer_pixels || pixels > int'(want.pixels) + entry.extra_pixels)
        fail($sformatf("frame %0d pixels %0d, expected %0d%s", want.frame, pixels, want.pixels,
                       want.cut ? $sformatf(" (%0d to %0d allowed)", int'(want.pixels) - entry.fewer_pixels,
                                            int'(want.pixels) + entry.extra_pixels) : ""));

      // Error counters. A link reset counts the packets that it loses
      // exactly, so only the cut line's length error is left open.
      if (want.cut) begin
        slack[0]      = 1;
        slack_reports = 2;
      end
      if (entry.length_slack > slack[0]) begin
        slack[0] = entry.length_slack;
        if (slack_reports == 0)
          slack_reports = 1;
      end
      if (entry.packet_slack > slack[1]) begin
        slack[1] = entry.packet_slack;
        if (slack_reports == 0)
          slack_reports = 1;
      end
      check_counter(0, "length_errors", got[9], want.length_errors, want.ended_by_length_error, want.frame);
      check_counter(1, "packet_errors", got[10], want.packet_errors, 1'b0, want.frame);
      last_packet_errors = got[10];
      packet_log = {packet_log, $sformatf(" frame %0d %0d (expected %0d)", want.frame, got[10],
                                          want.packet_errors)};
      check_counter(2, "fifo_overflows", overflows, want.fifo_overflows, 1'b0, want.frame);
      if (slack_reports > 0) begin
        slack_reports--;
        if (slack_reports == 0)
          slack = '{0, 0, 0};
      end

      // Points and peaks
      if (overrun || lost) begin
        if (peaks != 0)
          fail($sformatf("frame %0d with %s lists %0d peaks", want.frame, overrun ? "overrun" : "points lost",
                         peaks));
        if (lost && points != 0)
          fail($sformatf("frame %0d with points lost reports %0d points", want.frame, points));
        if (!lost && !want.cut && points != int'(want.points))
          fail($sformatf("frame %0d points %0d, expected %0d", want.frame, points, want.points));
      end else if (want.cut) begin
        if (want.learning && peaks != 0)
          fail($sformatf("learning frame %0d lists %0d peaks", want.frame, peaks));
      end else begin
        if (points != int'(want.points))
          fail($sformatf("frame %0d points %0d, expected %0d", want.frame, points, want.points));
        if (peaks != want.peak_count.size())
          fail($sformatf("frame %0d lists %0d peaks, expected %0d", want.frame, peaks, want.peak_count.size()));
        for (int i = HEADER_BYTES; i < got.size() && i < want_bytes.size(); i++)
          if (got[i] != want_bytes[i]) begin
            fail($sformatf("frame %0d peak %0d byte %0d (%s) is %0d, expected %0d", want.frame,
                           (i - HEADER_BYTES) / 4, (i - HEADER_BYTES) % 4,
                           (i % 4 == 1) ? "cx" : (i % 4 == 2) ? "cy" : (i % 4 == 3) ? "count" : "height",
                           got[i], want_bytes[i]));
            break;
          end
      end

      if (failures != failures_before) begin
        $display("  received %s", report_text(got));
        $display("  expected %s", report_text(want_bytes));
      end
    endfunction

    // ========================================================================
    // Model feed
    // ========================================================================

    // Move the model's finished frames to the expected queue, with the
    // timing rules that the model cannot decide itself
    function void take_reports(int extra_pixels = 0, int fewer_pixels = 0);
      expectation_t entry;
      real          cycles;
      int           limit;
      while (model.reports.size() > 0) begin
        entry.report       = model.reports.pop_front();
        entry.extra_pixels = extra_pixels;
        entry.fewer_pixels = fewer_pixels;
        entry.lossy_words  = lossy_words;
        entry.length_slack = 0;
        entry.packet_slack = packet_slack_next;
        packet_slack_next  = 0;
        cycles = ($realtime - previous_end_ns) / core_period;
        limit  = entry.report.learning ? 4200 : 3400;
        entry.flags = next_flags;
        if (cycles < limit)
          entry.flags |= MAY_OVERRUN;
        if (previous_may_overrun)
          entry.flags |= MAY_LOSE;
        previous_may_overrun = (entry.flags & (MAY_OVERRUN | MUST_OVERRUN)) != 0;
        previous_end_ns = $realtime;
        next_flags      = 0;
        expected.push_back(entry);
      end
    endfunction

    function void feed(int unsigned words [$]);
      model.packet(words);
      take_reports();
    endfunction

    // ========================================================================
    // Link driver
    // ========================================================================

    // Words change at the falling link_clk edge and are sampled at the next
    // rising edge.
    task drive(bit valid, logic [11:0] data);
      @(negedge pins.link_clk);
      pins.link_valid = valid;
      pins.link_data  = data;
    endtask

    task idle(int cycles);
      repeat (cycles) drive(1'b0, 12'($urandom));
    endtask

    task send(int unsigned words [$], int gap = 1, bit to_model = 1);
      real first_pixel;
      foreach (words[i]) begin
        drive(1'b1, 12'(words[i]));
        if (i == 1)
          first_pixel = $realtime;
      end
      if (measure_pixels && words.size() > 1 && (words[0] >> 8) == PACKET_LINE)
        pixel_time_ns += $realtime - first_pixel + LINK_PERIOD_NS;
      idle(gap);
      if (to_model && !link_ignored)
        feed(words);
    endtask

    task write_register(int address, int unsigned value, int gap = 1);
      int unsigned words [$];
      words = '{(PACKET_REGISTER << 8) | address, value & 'hFFF, (value >> 12) & 'hFFF};
      send(words, gap);
    endtask

    function int unsigned line_header(int line);
      return (PACKET_LINE << 8) | (line & 'hFF);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    task wait_link_rises(int count);
      repeat (count) @(posedge pins.link_clk);
    endtask

    // Drop what the chip will never send and forget the frame in progress
    task restart_model(bit reports_pending_allowed);
      if (!reports_pending_allowed && (expected.size() != 0 || received.size() != 0))
        fail($sformatf("%0d reports still outstanding at a reset, first frame %0d", expected.size(),
                       expected.size() != 0 ? expected[0].report.frame : -1));
      expected.delete();
      received.delete();
      carry             = '{0, 0, 0};
      slack             = '{0, 0, 0};
      slack_reports     = 0;
      packet_slack_next = 0;
      model.reset();
    endtask

    // Assert pins.core_rst_n for the minimum 8 link cycles from now
    task pulse_core_reset(bit with_link = 0);
      collecting = 0;
      pins.core_rst_n = 0;
      if (with_link)
        pins.link_rst_n = 0;
      #(8 * LINK_PERIOD_NS);
      pins.core_rst_n = 1;
      pins.link_rst_n = 1;
      previous_end_ns      = $realtime;
      previous_may_overrun = 0;
      collecting = 1;
    endtask

    // Power-on reset, then random link traffic and a random wait before the
    // first checked reset. The chip is held in reset from time 0, because its
    // state is unknown until then and its assertions would fire on it.
    task random_start();
      #(10 * LINK_PERIOD_NS);
      pins.core_rst_n = 1;
      pins.link_rst_n = 1;
      repeat ($urandom_range(20, 60)) drive(1'($urandom), 12'($urandom));
      #(real'($urandom_range(0, 9000)) / 1000.0);
      started = 1;
      restart_model(1);
      pins.link_valid = 0;
      pulse_core_reset(1'b0);
      wait_link_rises(3);
    endtask

    // ========================================================================
    // Calibration
    // ========================================================================

    function int unsigned to_register(real value, int bits);
      longint rounded;
      rounded = longint'(value);
      return int'(rounded & ((longint'(1) << bits) - 1));
    endfunction

    // Overhead camera looking straight down, window centred on the axis
    task write_camera(int width, int height, int offset_x = 32, int offset_y = 32,
                                int tilt_pixel = 0, int tilt_line = 0);
      real focal;
      real step;
      focal = FOCAL_PX * width / 320.0;
      step  = 65536.0 / (focal * CELL_MM);
      write_register(WIDTH, width);
      write_register(HEIGHT, height);
      write_register(DEPTH_K, to_register(16.0 * FOCAL_PX * BASELINE_MM, 24));
      write_register(RAY_X0, to_register(-step * width / 2.0, 16));
      write_register(RAY_Y0, to_register(-step * height / 2.0, 16));
      write_register(RAY_Z0, to_register(65536.0 / HEIGHT_UNIT_MM, 16));
      write_register(RAY_X_PIXEL_STEP, to_register(step * 4096.0, 24));
      write_register(RAY_Y_PIXEL_STEP, 0);
      write_register(RAY_Z_PIXEL_STEP, to_register(tilt_pixel, 24));
      write_register(RAY_X_LINE_STEP, 0);
      write_register(RAY_Y_LINE_STEP, to_register(step * 4096.0, 24));
      write_register(RAY_Z_LINE_STEP, to_register(tilt_line, 24));
      write_register(GRID_OFFSET, ((offset_y & 'hFF) << 8) | (offset_x & 'hFF));
      write_register(CAMERA_HEIGHT, to_register(CAMERA_MM / HEIGHT_UNIT_MM, 16));
      write_register(MIN_HEIGHT, 50);
    endtask

    // Depth pinned near 65535, so a pixel lands in cell (x / per_column,
    // line / per_row) and words 256 to 260 give heights 41, 104, 168, 230, 255
    task write_cell_calibration(int width, int height, int per_column, int per_row);
      write_register(WIDTH, width);
      write_register(HEIGHT, height);
      write_register(DEPTH_K, 'hFF_FFFF);
      write_register(RAY_X0, 1);
      write_register(RAY_Y0, 1);
      write_register(RAY_Z0, 16384);
      write_register(RAY_X_PIXEL_STEP, 4096 / per_column);
      write_register(RAY_Y_PIXEL_STEP, 0);
      write_register(RAY_Z_PIXEL_STEP, 0);
      write_register(RAY_X_LINE_STEP, 0);
      write_register(RAY_Y_LINE_STEP, 4096 / per_row);
      write_register(RAY_Z_LINE_STEP, 0);
      write_register(GRID_OFFSET, 0);
      write_register(CAMERA_HEIGHT, 16424);
      write_register(MIN_HEIGHT, 0);
      write_register(FG_THRESHOLD, 4);
      write_register(UPDATE_PERIOD, 0);
    endtask

    // Column set by the word (depth 32768 to 65535 over 64 columns), every
    // point on row offset_y, height falling from 255 to 11 over columns 48 to 63
    task write_column_calibration(int width, int height, int row);
      write_register(WIDTH, width);
      write_register(HEIGHT, height);
      write_register(DEPTH_K, 'hFF_FFFF);
      write_register(RAY_X0, 128);
      write_register(RAY_Y0, 0);
      write_register(RAY_Z0, 2048);
      write_register(RAY_X_PIXEL_STEP, 0);
      write_register(RAY_Y_PIXEL_STEP, 0);
      write_register(RAY_Z_PIXEL_STEP, 0);
      write_register(RAY_X_LINE_STEP, 0);
      write_register(RAY_Y_LINE_STEP, 0);
      write_register(RAY_Z_LINE_STEP, 0);
      write_register(GRID_OFFSET, ((row & 'hFF) << 8) | ('hC0));
      write_register(CAMERA_HEIGHT, 2058);
      write_register(MIN_HEIGHT, 0);
      write_register(FG_THRESHOLD, 4);
      write_register(UPDATE_PERIOD, 0);
    endtask

    // Words that the settings of the next frame project into each column
    int unsigned column_words [64][$];

    function void find_column_words();
      bit hit;
      int column;
      int row;
      int height;
      foreach (column_words[i])
        column_words[i].delete();
      for (int word = 256; word < 1024; word++) begin
        project(model.shadow, 0, 0, word, hit, column, row, height);
        if (hit)
          column_words[column].push_back(word);
      end
      foreach (column_words[i])
        if (column_words[i].size() == 0)
          fail($sformatf("no word projects into column %0d", i));
    endfunction

    function int unsigned column_word(int column);
      if (column_words[column].size() == 0)
        return 0;
      return column_words[column][$urandom_range(0, column_words[column].size() - 1)];
    endfunction

    // ========================================================================
    // Scenes
    // ========================================================================

    function void add_person(real x_mm, real y_mm, real height_mm, real speed_x, real speed_y);
      person_x.push_back(x_mm);
      person_y.push_back(y_mm);
      person_height.push_back(height_mm);
      person_speed_x.push_back(speed_x);
      person_speed_y.push_back(speed_y);
    endfunction

    function void move_people();
      foreach (person_x[i]) begin
        person_x[i] += person_speed_x[i];
        person_y[i] += person_speed_y[i];
      end
    endfunction

    // Disparity word of the floor with people on it
    function int unsigned scene_word(int x, int line);
      real focal;
      real surface;
      real depth;
      real top;
      real lateral_x;
      real lateral_y;
      real distance;
      int  word;

      if ($urandom_range(0, 99) == 0)
        return 0;
      focal   = FOCAL_PX * scene_width / 320.0;
      surface = 0.0;
      foreach (person_x[i]) begin
        top       = CAMERA_MM - person_height[i];
        lateral_x = (x + 0.5 - scene_width / 2.0) * top / focal;
        lateral_y = (line + 0.5 - scene_height / 2.0) * top / focal;
        distance  = $sqrt((lateral_x - person_x[i]) ** 2 + (lateral_y - person_y[i]) ** 2);
        if (distance < PERSON_RADIUS && person_height[i] - distance * distance / PERSON_RADIUS > surface)
          surface = person_height[i] - distance * distance / PERSON_RADIUS;
      end
      depth = CAMERA_MM - surface;
      word  = int'(16.0 * FOCAL_PX * BASELINE_MM / depth) + $urandom_range(0, 12) - 6;
      return word < 1 ? 1 : (word > 4095 ? 4095 : word);
    endfunction

    task send_scene_line(int line, int gap = 1);
      int unsigned words [$];
      words.push_back(line_header(line));
      for (int x = 0; x < scene_width; x++)
        words.push_back(scene_word(x, line));
      send(words, gap);
    endtask

    // One frame of the people scene, lines first to last
    task send_scene_frame(int first = 0, int last = -1, int gap = 1);
      if (last < 0)
        last = scene_height - 1;
      for (int line = first; line <= last; line++)
        send_scene_line(line, gap);
      move_people();
    endtask

    task send_constant_frame(int width, int height, int unsigned word);
      int unsigned words [$];
      for (int line = 0; line < height; line++) begin
        words = '{line_header(line)};
        repeat (width) words.push_back(word);
        send(words);
      end
    endtask

    task setup_people(int width, int height, int count);
      scene_width  = width;
      scene_height = height;
      person_x.delete();
      person_y.delete();
      person_height.delete();
      person_speed_x.delete();
      person_speed_y.delete();
      for (int i = 0; i < count; i++)
        add_person(real'($urandom_range(0, 1200)) - 600.0, real'($urandom_range(0, 800)) - 400.0,
                   real'($urandom_range(1500, 1900)), real'($urandom_range(0, 80)) - 40.0,
                   real'($urandom_range(0, 60)) - 30.0);
    endtask

    // Window, calibration and a learned people scene
    task learned_people(int width, int height, int people, int update_period = 0);
      write_camera(width, height);
      write_register(FG_THRESHOLD, 4);
      write_register(UPDATE_PERIOD, update_period);
      write_register(PEAK_THRESHOLD, 2);
      setup_people(width, height, people);
      send_scene_frame();
    endtask

    // ========================================================================
    // End of a test
    // ========================================================================

    task wait_reports(int cycles = 20000);
      int waited;
      waited = 0;
      while ((expected.size() != 0 || received.size() != 0) && waited < cycles) begin
        @(posedge pins.core_clk);
        waited++;
      end
      if (expected.size() != 0)
        fail($sformatf("%0d reports never arrived, first frame %0d", expected.size(),
                       expected[0].report.frame));
    endtask

    task finish();
      wait_reports();
      repeat (2000) @(posedge pins.core_clk);
      if (reports_checked == 0)
        fail("no report was checked");
      if (failures != 0) begin
        $display("BENCH FAIL: %0d failures in test %s", failures, test_name);
      end else begin
        $display("test %s: %0d reports checked", test_name, reports_checked);
        $display("BENCH PASS");
      end
      end_run(failures != 0);
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    // ------------------------------------------------------------------------
    // Sustained workload
    // ------------------------------------------------------------------------

    task test_workload();
      real rate;
      write_camera(320, 240);
      write_register(FG_THRESHOLD, 4);
      write_register(UPDATE_PERIOD, 2);
      write_register(PEAK_THRESHOLD, 8);
      setup_people(320, 240, 0);
      measure_pixels  = 1;
      pixel_time_ns   = 0.0;
      pixels_reported = 0;
      send_scene_frame();

      setup_people(320, 240, 3);
      repeat (2) send_scene_frame();
      wait_reports();
      measure_pixels = 0;

      if (pixel_time_ns <= 0.0) begin
        fail("no pixel time measured");
        return;
      end
      rate = real'(pixels_reported) / (pixel_time_ns / 1000.0);
      $display("FIGURE pixels_per_us %0.1f", rate);
      if (rate < 99.9)
        fail($sformatf("throughput %0.2f pixels/us, below the link rate", rate));
    endtask

    // ------------------------------------------------------------------------
    // Power virus
    // ------------------------------------------------------------------------

    task send_virus_frame();
      int unsigned words [$];
      for (int line = 0; line < 64; line++) begin
        words = '{line_header(line)};
        for (int x = 0; x < 64; x++)
          words.push_back(256 + (x + line) % 5);
        send(words);
      end
    endtask

    task test_virus();
      real start_ns;
      write_cell_calibration(64, 64, 1, 1);
      write_register(PEAK_THRESHOLD, 1);
      send_constant_frame(64, 64, 0);
      send_virus_frame();

      // The first frame's grid is scanned during the first 3,100 cycles
      // of the second
      start_ns = $realtime;
      $display("FIGURE virus_from_ns %0.0f", start_ns + 500.0);
      $display("FIGURE virus_to_ns %0.0f", start_ns + 2600.0 * core_period);
      send_virus_frame();
    endtask

    // ------------------------------------------------------------------------
    // Memory BIST between live traffic
    // ------------------------------------------------------------------------

    task test_bist();
      int unsigned words [$];
      int          cycles;
      int          line;
      bit          done;

      learned_people(64, 64, 2);
      send_scene_frame();
      send_scene_frame(0, 59);
      wait_reports();

      // Enter in the middle of line 60
      words = '{line_header(60)};
      for (int x = 0; x < 64; x++)
        words.push_back(scene_word(x, 60));
      for (int i = 0; i < 21; i++)
        drive(1'b1, 12'(words[i]));
      @(negedge pins.core_clk);
      restart_model(0);
      collecting   = 0;
      link_ignored = 1;
      pins.bist_en = 1;

      // Traffic goes on and is ignored while the BIST runs
      done = 0;
      fork
        begin
          cycles = 0;
          while (pins.bist_done !== 1'b1 && cycles < 60000) begin
            @(posedge pins.core_clk);
            cycles++;
            if (pins.bist_fail !== 1'b0 && cycles > 8)
              fail($sformatf("bist_fail %b after %0d BIST cycles", pins.bist_fail, cycles));
          end
          done = 1;
        end
      join_none
      for (int i = 21; i < words.size(); i++)
        drive(1'b1, 12'(words[i]));
      idle(1);
      line = 61;
      while (!done) begin
        send_scene_line(line, 1);
        line = line == 63 ? 0 : line + 1;
      end
      link_ignored = 0;

      if (pins.bist_done !== 1'b1) begin
        fail($sformatf("bist_done did not rise within %0d cycles", cycles));
        return;
      end
      $display("FIGURE bist_cycles %0d", cycles);
      if (cycles < 40000)
        fail($sformatf("BIST finished after %0d cycles, far below the expected 51,000", cycles));
      if (pins.bist_fail !== 1'b0)
        fail("bist_fail is set at the end of the BIST");

      // Leave in the middle of a line, so its rest is one dropped burst
      if (line == 63)
        line = 62;
      words = '{line_header(line)};
      for (int x = 0; x < 64; x++)
        words.push_back(scene_word(x, line));
      for (int i = 0; i < 11; i++)
        drive(1'b1, 12'(words[i]));
      @(negedge pins.core_clk);
      pins.bist_en = 0;
      restart_model(1);
      previous_end_ns      = $realtime;
      previous_may_overrun = 0;
      model.dropped_packet();
      collecting = 1;
      for (int i = 11; i < words.size(); i++)
        drive(1'b1, 12'(words[i]));
      idle(1);

      // Rest of the matcher's frame lies outside a chip frame
      for (int next = line + 1; next < 64; next++)
        send_scene_line(next);

      learned_people(64, 64, 2);
      send_scene_frame();
    endtask

    // ------------------------------------------------------------------------
    // Forwarding in the scatter accumulator
    // ------------------------------------------------------------------------

    task test_forwarding();
      int unsigned words [$];
      int          base;
      int          distance;
      int          kind;
      int          start;
      int          other;
      int          cells [4];

      write_column_calibration(64, 64, 10);
      write_register(PEAK_THRESHOLD, 1);
      send_constant_frame(64, 64, 0);
      find_column_words();

      // Pairs on one cell or one word at distances 1 to 4, with empty or
      // busy slots between them
      write_register(GRID_OFFSET, (63 << 8) | 'hC0);
      for (int line = 0; line < 64; line++) begin
        base     = 48 + 4 * (line % 4);
        distance = 1 + (line / 4) % 4;
        kind     = (line / 16) % 4;
        words    = '{line_header(line)};
        for (int x = 0; x < 64; x++)
          words.push_back(0);
        for (int repeat_index = 0; repeat_index < 5; repeat_index++) begin
          start = 2 + 12 * repeat_index;
          words[1 + start] = column_word(base);
          for (int gap = 1; gap < distance; gap++) begin
            other = (gap % 2 == 0) ? 32 : 40;
            words[1 + start + gap] = kind % 2 == 1 ? column_word(other) : 0;
          end
          words[1 + start + distance] = column_word(kind < 2 ? base : base + 2);
        end
        send(words);
      end

      // Dense random points on two words, then on the four cells of one word
      write_register(GRID_OFFSET, (0 << 8) | 'hC0);
      find_column_words();
      cells = '{48, 50, 52, 54};
      for (int line = 0; line < 64; line++) begin
        words = '{line_header(line)};
        for (int x = 0; x < 64; x++)
          words.push_back($urandom_range(0, 99) < 15 ? column_word(cells[$urandom_range(0, 3)]) : 0);
        send(words);
      end

      find_column_words();
      cells = '{56, 57, 58, 59};
      for (int line = 0; line < 64; line++) begin
        words = '{line_header(line)};
        for (int x = 0; x < 64; x++)
          words.push_back($urandom_range(0, 99) < 12 ? column_word(cells[$urandom_range(0, 3)]) : 0);
        send(words);
      end
    endtask

    // ------------------------------------------------------------------------
    // Peak finder
    // ------------------------------------------------------------------------

    int target_count [64][64];
    int target_word  [64][64];

    function void clear_targets();
      foreach (target_count[row, column]) begin
        target_count[row][column] = 0;
        target_word[row][column]  = 256;
      end
    endfunction

    function void target(int column, int row, int count, int height_index);
      target_count[row][column] = count;
      target_word[row][column]  = 256 + height_index;
    endfunction

    // 128 x 128 window, two by two pixels a cell
    task send_target_frame(int threshold_line = -1, int unsigned threshold = 0);
      int unsigned words [$];
      int          column;
      int          row;
      for (int line = 0; line < 128; line++) begin
        if (line == threshold_line)
          write_register(PEAK_THRESHOLD, threshold);
        words = '{line_header(line)};
        for (int x = 0; x < 128; x++) begin
          column = x / 2;
          row    = line / 2;
          if ((line % 2) * 2 + x % 2 < target_count[row][column])
            words.push_back(target_word[row][column]);
          else
            words.push_back((x + line) % 3 == 0 ? 0 : 48);
        end
        send(words);
      end
    endtask

    task test_peaks();
      write_cell_calibration(128, 128, 2, 2);
      write_register(PEAK_THRESHOLD, 1);
      send_constant_frame(128, 128, 0);

      // Rows 62 and 63, corners, edges, ties, plateaus and too many peaks
      clear_targets();
      target(5, 63, 4, 2);
      target(20, 63, 4, 3);
      target(10, 62, 3, 1);
      target(30, 62, 3, 4);
      target(0, 0, 2, 0);
      target(63, 0, 2, 1);
      target(0, 63, 3, 0);
      target(63, 63, 1, 4);
      target(0, 31, 2, 2);
      target(63, 40, 2, 2);
      target(25, 0, 2, 3);
      target(10, 10, 3, 2);
      target(20, 10, 3, 2);
      target(30, 10, 3, 2);
      target(10, 20, 3, 1);
      target(20, 20, 3, 3);
      target(40, 20, 2, 2);
      target(41, 20, 2, 2);
      target(45, 30, 2, 1);
      target(45, 31, 2, 1);
      for (int i = 0; i < 20; i++)
        target(4 + 3 * (i % 10), 42 + 4 * (i / 10), 1 + i % 2, i % 5);
      send_target_frame();

      // Nothing on row 63; threshold 2 written during the frame
      clear_targets();
      for (int i = 0; i < 12; i++)
        target(5 + 5 * i, 30, 1 + i % 2, i % 5);
      target(5, 61, 1, 0);
      send_target_frame(64, 2);

      // Same bank as the first frame: row 62 under its row 63 peaks
      clear_targets();
      target(5, 62, 2, 0);
      target(20, 62, 2, 1);
      target(40, 62, 1, 2);
      target(50, 10, 3, 4);
      target(52, 10, 3, 4);
      send_target_frame();

      // Same bank as the second frame
      clear_targets();
      target(60, 62, 2, 2);
      target(8, 8, 4, 0);
      send_target_frame();

      // Last cell of row 63, whose neighbours beyond the grid count 0, next
      // to stronger cells in row 0 and column 0. Every zero bit of the
      // minimum height 104 lies between points at 104 and the next height.
      write_register(MIN_HEIGHT, 104);
      clear_targets();
      target(63, 63, 2, 1);
      target(0, 63, 3, 2);
      target(0, 0, 4, 1);
      target(1, 0, 3, 1);
      target(0, 1, 3, 3);
      target(62, 62, 1, 1);
      target(20, 20, 3, 1);
      target(30, 30, 4, 0);
      target(40, 40, 2, 0);
      send_target_frame();

      // Minimum height 41, every zero bit above the points at 41
      write_register(MIN_HEIGHT, 41);
      clear_targets();
      target(63, 63, 1, 0);
      target(0, 63, 2, 0);
      target(10, 50, 3, 0);
      target(50, 10, 2, 1);
      send_target_frame();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // A 64 x 64 frame whose line 'line' meets a reset of 'kind' (0 core,
    // 1 link, 2 both) at 'position'. offset_ns places the edge within the
    // link cycle; early is the number of idle cycles before the first word
    // after pins.link_rst_n, 3 being the rule.
    task reset_in_line(int kind, int position, real offset_ns, int early);
      int unsigned words [$];
      int          line;
      int          cut;
      int          sampled;
      int          remaining;
      bit          keep_sending;

      line = position == AT_SCAN ? 8 : (kind == 1 ? 56 : 60);
      send_scene_frame(0, line - 1);
      if (kind != 1 && position != AT_SCAN)
        wait_reports();

      if (position == AT_REGISTER) begin
        words = '{(PACKET_REGISTER << 8) | PEAK_THRESHOLD, 250, 0};
        cut   = 2;
      end else begin
        words = '{line_header(line)};
        for (int x = 0; x < scene_width; x++)
          words.push_back(scene_word(x, line));
        case (position)
          AT_HEADER: cut = 0;
          AT_FIRST:  cut = 1;
          AT_LAST:   cut = scene_width;
          AT_IDLE:   cut = scene_width + 1;
          default:   cut = scene_width / 2;
        endcase
      end

      for (int i = 0; i < cut; i++)
        drive(1'b1, 12'(words[i]));
      @(negedge pins.link_clk);
      pins.link_valid = cut < words.size();
      pins.link_data  = cut < words.size() ? 12'(words[cut]) : 12'($urandom);
      #(offset_ns);
      sampled = cut + (offset_ns > LINK_PERIOD_NS / 2.0 && cut < words.size() ? 1 : 0);

      // Assert
      keep_sending = kind == 0;
      if (kind != 1) begin
        restart_model(position == AT_SCAN);
        collecting = 0;
        pins.core_rst_n = 0;
      end
      if (kind != 0) begin
        pins.link_rst_n = 0;
        pins.link_valid = 0;
      end
      // The packet's last word was sampled at most two link edges before the
      // fall, so a link reset always loses it
      if (kind == 1) begin
        model.link_reset(1'b1);
        take_reports(position == AT_REGISTER ? 0 : (sampled > 1 ? sampled - 1 : 0), scene_width);
      end

      fork
        begin
          #(8 * LINK_PERIOD_NS);
          pins.core_rst_n = 1;
          pins.link_rst_n = 1;
          if (kind != 1) begin
            previous_end_ns      = $realtime;
            previous_may_overrun = 0;
            collecting           = 1;
          end
        end
      join_none

      // The matcher sees no core reset and finishes its line, which then
      // is one dropped burst if it outlasts the reset
      if (keep_sending) begin
        remaining = words.size() - cut - 1;
        for (int i = cut + 1; i < words.size(); i++)
          drive(1'b1, 12'(words[i]));
        if (remaining > 12)
          model.dropped_packet();
        else if (remaining > 0)
          fail("reset case leaves a burst end too close to the release");
        pins.link_valid = 0;
      end
      wait (pins.core_rst_n === 1'b1 && pins.link_rst_n === 1'b1);
      pins.link_valid = 0;

      // A word that comes before the rule allows may meet the receiver still
      // in reset, and its packet is then a dropped burst, counted once
      if (early < 3) begin
        packet_slack_next = 1;
        wait_link_rises(early);
        words = '{(PACKET_REGISTER << 8) | FG_THRESHOLD, model.shadow[FG_THRESHOLD], 0};
        for (int i = 0; i < words.size(); i++)
          drive(1'b1, 12'(words[i]));
        idle(2);
      end else begin
        wait_link_rises(3);
      end
    endtask

    task test_resets();
      int  kinds [$];
      int  positions [$];
      int  early [$];
      real offset;

      kinds     = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0, 2, 2, 2};
      positions = '{AT_HEADER, AT_FIRST, AT_MIDDLE, AT_LAST, AT_IDLE, AT_REGISTER, AT_MIDDLE, AT_MIDDLE,
                    AT_HEADER, AT_FIRST, AT_MIDDLE, AT_LAST, AT_IDLE, AT_SCAN,
                    AT_HEADER, AT_MIDDLE, AT_IDLE};
      early     = '{3, 3, 3, 3, 3, 3, 1, 2, 3, 3, 3, 3, 3, 3, 3, 3, 3};

      learned_people(64, 64, 2);
      foreach (kinds[i]) begin
        // Edge placement sweeps the link cycle and keeps clear of its rising edge
        offset = 0.6 + (i * 3.7 - 8.8 * $floor(i * 3.7 / 8.8));
        if (offset > 4.7 && offset < 5.3)
          offset += 0.8;
        send_scene_frame();
        reset_in_line(kinds[i], positions[i], offset, early[i]);
        if (kinds[i] != 1)
          learned_people(64, 64, 2);
      end
      send_scene_frame();
    endtask

    // ------------------------------------------------------------------------
    // Window changes and learning
    // ------------------------------------------------------------------------

    task test_window();
      learned_people(64, 64, 2);
      send_scene_frame();

      // WIDTH written in mid-frame: the next frame learns
      send_scene_frame(0, 20);
      write_register(WIDTH, 72);
      send_scene_frame(21, 63);
      scene_width = 72;
      send_scene_frame();
      send_scene_frame();

      // HEIGHT written in mid-frame, next frame right behind it
      send_scene_frame(0, 40);
      write_register(HEIGHT, 72);
      send_scene_frame(41, 63);
      scene_height = 72;
      send_scene_frame();
      send_scene_frame();

      // Learning frame with a line missing is repeated
      send_scene_frame(0, 10);
      write_register(WIDTH, 64);
      write_register(HEIGHT, 64);
      send_scene_frame(11, 71);
      scene_width  = 64;
      scene_height = 64;
      send_scene_frame(0, 29);
      send_scene_frame(31, 63);
      send_scene_frame();
      send_scene_frame();

      // Core reset in the middle of a learning frame
      write_register(WIDTH, 80);
      scene_width = 80;
      send_scene_frame(0, 31);
      wait_reports();
      restart_model(0);
      pulse_core_reset();
      pins.link_valid = 0;
      wait_link_rises(3);

      // Reset values: HEIGHT is 240 again, so line 63 does not end the
      // frame. The frames after it run on the reset values of the rest.
      write_register(WIDTH, 64);
      setup_people(64, 64, 2);
      send_scene_frame(0, 69);
      write_register(HEIGHT, 64);
      send_scene_frame();
      send_scene_frame();
      send_scene_frame();

      learned_people(80, 64, 2);
      send_scene_frame();

      // Link reset in the middle of a learning frame
      write_register(HEIGHT, 72);
      scene_height = 72;
      send_scene_frame(0, 39);
      // The write before it was parsed in the eight idle cycles, so the
      // reset loses no packet
      write_register(PEAK_THRESHOLD, 3, 8);
      pins.link_rst_n = 0;
      #(8 * LINK_PERIOD_NS);
      pins.link_rst_n = 1;
      model.link_reset(1'b0);
      take_reports(0, scene_width);
      wait_link_rises(3);
      send_scene_frame();
      send_scene_frame();
    endtask

    // ------------------------------------------------------------------------
    // Frame gaps, early ends and overrun
    // ------------------------------------------------------------------------

    int gap_cells [4] = '{48, 52, 56, 60};

    task send_gap_line(int line, int first_column = -1, int last_column = -1);
      int unsigned words [$];
      words = '{line_header(line)};
      for (int x = 0; x < 128; x++)
        words.push_back($urandom_range(0, 99) < 5 ? column_word(gap_cells[$urandom_range(0, 3)]) : 0);
      if (first_column >= 0)
        for (int x = 1; x <= 4; x++)
          words[x] = column_word(x == 1 ? first_column : first_column + 2 * (x % 2));
      if (last_column >= 0)
        for (int x = 125; x <= 128; x++)
          words[x] = column_word(x == 128 ? last_column : last_column + 2 * (x % 2));
      send(words);
    endtask

    task test_frame_gap();
      real         end_ns;
      int unsigned words [$];

      write_column_calibration(128, 64, 20);
      write_register(PEAK_THRESHOLD, 1);
      send_constant_frame(128, 64, 0);
      find_column_words();

      // Last point of one frame and first of the next on cell 52
      for (int line = 0; line < 64; line++)
        send_gap_line(line, -1, line == 63 ? 52 : -1);
      for (int line = 0; line < 64; line++)
        send_gap_line(line, line == 0 ? 52 : -1, -1);

      // Early end: line 39 again, then line 40 outside any frame
      for (int line = 0; line < 40; line++)
        send_gap_line(line);
      send_gap_line(39);
      send_gap_line(40);
      for (int line = 0; line < 64; line++)
        send_gap_line(line);

      // Ten lines are shorter than the scan: overrun, then points lost
      for (int line = 0; line < 10; line++)
        send_gap_line(line);
      next_flags = MUST_OVERRUN;
      for (int line = 0; line < 64; line++) begin
        if (line == 63)
          next_flags = MUST_LOSE;
        send_gap_line(line);
      end
      repeat (2)
        for (int line = 0; line < 64; line++)
          send_gap_line(line);

      // Frame starts 32 core cycles apart, the fewest the hold allows. The
      // settings written between them must not reach the first frame, and
      // the second must read the background that the first stepped, where
      // a background of 0 would make its first 12 words points. A shorter
      // first line would hold the second header long enough for its pixels
      // to fill the FIFO.
      wait_reports();
      write_register(UPDATE_PERIOD, 1);
      words = '{line_header(0)};
      for (int x = 0; x < 12; x++)
        words.push_back(column_word(gap_cells[x % 4]));
      send(words);
      write_register(GRID_OFFSET, (40 << 8) | 'hC0);
      write_register(FG_THRESHOLD, 3);
      words = '{line_header(0)};
      for (int x = 0; x < 128; x++)
        words.push_back(x < 12 ? 16 * 4 : 0);
      send(words);
      for (int line = 1; line < 64; line++)
        send_gap_line(line);
      write_register(UPDATE_PERIOD, 0);
      write_register(FG_THRESHOLD, 4);

      // Overruns that end as the scan before them ends, with points still
      // in flight when the full clear starts. The next frame shares their
      // grid and has no points, so any word left uncleared shows as peaks.
      write_register(GRID_OFFSET, 'hC0);
      repeat (5000) idle(1);
      for (int attempt = 0; attempt < 16; attempt++) begin
        send_edge_frame(-1);
        end_ns = $realtime;
        wait_until_ns(end_ns + OVERRUN_EDGE_CYCLES * core_period + (attempt - 268) * LINK_PERIOD_NS);
        send_edge_frame(60);
        repeat (4400) idle(1);
      end
      send_edge_frame(-1);
    endtask

    // Lines 0 and 63 of zeros, or with points on the first words of the
    // grid in line 0 and on one column at the end of line 63
    task send_edge_frame(int column);
      int unsigned words [$];
      words = '{line_header(0)};
      repeat (128) words.push_back(0);
      if (column >= 0)
        for (int first = 0; first < 12; first++)
          words[1 + 8 * first] = column_word(first);
      send(words);
      words = '{line_header(63)};
      repeat (128) words.push_back(0);
      if (column >= 0)
        for (int x = 120; x <= 128; x += 4)
          words[x] = column_word(column);
      send(words);
    endtask

    task wait_until_ns(real time_ns);
      while ($realtime < time_ns)
        idle(1);
    endtask

    // ------------------------------------------------------------------------
    // Ray arithmetic over the full frame
    // ------------------------------------------------------------------------

    // Fraction bits [11:0] of a ray sum at pixel (x, line)
    function int ray_fraction(int unsigned start, int unsigned line_step, int unsigned pixel_step,
                                        int x, int line);
      longint sum;
      sum = (sign_extend(start, 16) <<< 12) + longint'(line) * sign_extend(line_step, 24)
          + longint'(x) * sign_extend(pixel_step, 24);
      return int'(sum & 'hFFF);
    endfunction

    // Foreground word at (x, line) whose point lands on the given column or
    // row (-999 for any) and height (-999 for any), 0 if there is none
    function int unsigned find_word(int x, int line, int column, int row, int height,
                                              bit sensitive = 0);
      bit     hit;
      int     got_column;
      int     got_row;
      int     got_height;
      longint depth;
      longint ray_x;
      longint ray_y;
      register_file_t settings;
      settings = model.shadow;
      for (int word = 16 * (12 + int'(settings[FG_THRESHOLD]) + 1); word < 4096; word++) begin
        project(settings, x, line, word, hit, got_column, got_row, got_height);
        if (column != -999 && got_column != column || row != -999 && got_row != row)
          continue;
        if (height != -999 && got_height != height)
          continue;
        if (sensitive) begin
          // A ray one LSB low must move the point
          depth = longint'(settings[DEPTH_K]) / word;
          ray_x = ray_component(settings[RAY_X0], settings[RAY_X_LINE_STEP],
                                settings[RAY_X_PIXEL_STEP], x, line);
          ray_y = ray_component(settings[RAY_Y0], settings[RAY_Y_LINE_STEP],
                                settings[RAY_Y_PIXEL_STEP], x, line);
          if (!hit || ((depth * ray_x) >>> 16) == ((depth * (ray_x - 1)) >>> 16)
                      && ((depth * ray_y) >>> 16) == ((depth * (ray_y - 1)) >>> 16))
            continue;
        end
        return word;
      end
      return 0;
    endfunction

    task send_sparse_frame(int unsigned special_word [int], int lines [$]);
      int unsigned words [$];
      foreach (lines[i]) begin
        words = '{line_header(lines[i])};
        for (int x = 0; x < 320; x++)
          words.push_back(special_word.exists(lines[i] * 320 + x) ? special_word[lines[i] * 320 + x] : 192);
        send(words);
      end
    endtask

    task test_ray();
      int unsigned special [int];
      int unsigned word;
      int          lines [$];
      int unsigned step;
      int          fraction;

      write_camera(320, 240, 20, 16, 9, 5);
      write_register(FG_THRESHOLD, 4);
      write_register(UPDATE_PERIOD, 0);
      write_register(PEAK_THRESHOLD, 1);
      write_register(MIN_HEIGHT, 150);

      // Steps tuned so that the sums at the last pixel sit just above an
      // integer, where any drift shows
      step = model.shadow[RAY_X_PIXEL_STEP];
      for (int delta = 0; delta < 4096; delta++) begin
        fraction = ray_fraction(model.shadow[RAY_X0], 0, step + delta, 319, 239);
        if (fraction >= 1 && fraction <= 40 && (step + delta) % 4096 != 0) begin
          write_register(RAY_X_PIXEL_STEP, step + delta);
          break;
        end
      end
      step = model.shadow[RAY_Y_LINE_STEP];
      for (int delta = 0; delta < 4096; delta++) begin
        fraction = ray_fraction(model.shadow[RAY_Y0], step + delta, 0, 319, 239);
        if (fraction >= 1 && fraction <= 40 && (step + delta) % 4096 != 0) begin
          write_register(RAY_Y_LINE_STEP, step + delta);
          break;
        end
      end
      if (ray_fraction(model.shadow[RAY_X0], 0, model.shadow[RAY_X_PIXEL_STEP], 319, 239) > 40
          || ray_fraction(model.shadow[RAY_Y0], model.shadow[RAY_Y_LINE_STEP], 0, 319, 239) > 40)
        fail("no ray step puts the last pixel next to an integer");

      for (int line = 0; line < 240; line++)
        lines.push_back(line);
      send_sparse_frame(special, lines);

      // Last pixel, left and top edges, minimum height
      word = find_word(319, 239, -999, -999, -999, 1);
      if (word == 0) fail("no word makes the last pixel sensitive to ray drift");
      special[239 * 320 + 319] = word;
      word = find_word(10, 100, 0, -999, -999);
      if (word == 0) fail("no word reaches column 0");
      special[100 * 320 + 10] = word;
      word = find_word(10, 104, -1, -999, -999);
      if (word == 0) fail("no word reaches column -1");
      special[104 * 320 + 10] = word;
      word = find_word(160, 1, -999, 0, -999);
      if (word == 0) fail("no word reaches row 0");
      special[1 * 320 + 160] = word;
      word = find_word(100, 2, -999, -1, -999);
      if (word == 0) fail("no word reaches row -1");
      special[2 * 320 + 100] = word;
      word = find_word(200, 150, -999, -999, 150);
      if (word == 0) fail("no word reaches the minimum height");
      special[150 * 320 + 200] = word;
      word = find_word(220, 150, -999, -999, 149);
      if (word == 0) fail("no word reaches just below the minimum height");
      special[150 * 320 + 220] = word;
      lines = '{0};
      send_sparse_frame(special, lines);
      write_register(GRID_OFFSET, (48 << 8) | 44);
      lines.delete();
      for (int line = 1; line < 240; line++)
        lines.push_back(line);
      send_sparse_frame(special, lines);

      // Right and bottom edges on a few lines only; lines may skip
      special.delete();
      word = find_word(310, 100, 63, -999, -999);
      if (word == 0) fail("no word reaches column 63");
      special[100 * 320 + 310] = word;
      word = find_word(310, 104, 64, -999, -999);
      if (word == 0) fail("no word reaches column 64");
      special[104 * 320 + 310] = word;
      word = find_word(160, 236, -999, 63, -999);
      if (word == 0) fail("no word reaches row 63");
      special[236 * 320 + 160] = word;
      word = find_word(100, 238, -999, 64, -999);
      if (word == 0) fail("no word reaches row 64");
      special[238 * 320 + 100] = word;
      word = find_word(319, 239, -999, -999, -999, 1);
      if (word == 0) fail("no word makes the last pixel sensitive to ray drift");
      special[239 * 320 + 319] = word;
      lines = '{0, 100, 104, 236, 238};
      send_sparse_frame(special, lines);
      repeat (4000) idle(1);
      lines = '{239};
      send_sparse_frame(special, lines);
    endtask

    // ------------------------------------------------------------------------
    // Packet errors
    // ------------------------------------------------------------------------

    // Enough restarts to lose words at every link phase with a 33-cycle
    // hold, which takes 310
    localparam int RESTARTS = 320;

    task send_short_line(int line, int length, int gap = 1);
      int unsigned words [$];
      words = '{line_header(line)};
      for (int x = 0; x < length; x++)
        words.push_back(scene_word(x % scene_width, line));
      send(words, gap);
    endtask

    task test_errors();
      learned_people(64, 64, 2);

      // Lengths, unknown types and bad register writes inside a frame
      send_scene_frame(0, 4);
      send_short_line(5, 40);
      send_scene_frame(6, 8);
      send_short_line(9, 70);
      send_scene_frame(10, 20);
      send('{'h0AB});
      send('{'h312, 1, 2});
      send('{'hF00, 5, 6, 7, 8, 9});
      send('{(PACKET_REGISTER << 8) | FG_THRESHOLD, 200});
      send('{(PACKET_REGISTER << 8) | FG_THRESHOLD, 200, 0, 0});
      send('{(PACKET_REGISTER << 8) | 'h12, 1, 0});
      send('{(PACKET_REGISTER << 8) | 'h7F, 1, 0});
      send('{(PACKET_REGISTER << 8) | 'hFF, 1, 0});
      write_register(WIDTH, 60);
      write_register(WIDTH, 68);
      write_register(WIDTH, 328);
      write_register(WIDTH, 0);
      write_register(HEIGHT, 63);
      write_register(HEIGHT, 241);
      write_register(WIDTH, 'hFFE40);
      write_register(PEAK_THRESHOLD, 0);
      send_scene_frame(21, 62);
      send_short_line(64, 64);
      send_short_line(200, 64);

      // Out of order: line 50 ends the frame, 51 and 52 lie outside
      send_scene_frame(0, 55);
      send_scene_frame(50, 52);

      // Skipped line
      send_scene_frame(0, 29);
      send('{'h500, 1});
      send_scene_frame(31, 63);

      send_scene_frame();
      send_scene_frame(5, 6);
      send_scene_frame();

      // A header alone on line 0 ends a frame and opens the next, which
      // reports its own empty line
      send_scene_line(0, 61);
      send('{line_header(0)}, 61);
      send_scene_line(63);
      wait_reports();

      // Both frames were overruns, and their grid clears run on after the
      // last report, so the restarts begin on a quiet chip
      repeat (4000) idle(1);

      // Line 0 restarts one every 32 link cycles, slower than the hold, so
      // the FIFO loses nothing. Most reports are dropped for a full queue.
      report_gaps     = 1;
      reports_skipped = 0;
      repeat (RESTARTS) send_short_line(0, 20, 11);
      send_scene_frame();
      wait_reports();
      report_gaps = 0;
      $display("errors restarts: %0d frames, %0d reports dropped for a full queue", RESTARTS, reports_skipped);

      // Packets of other types with field 0 right after a frame start are
      // not held like a line 0 header, so nothing overflows
      send_short_line(0, 3);
      send_long_packet('h300, 40);
      send_scene_frame(1, 63);
      send_short_line(0, 3);
      send_long_packet((PACKET_REGISTER << 8) | WIDTH, 40);
      send_scene_frame(1, 63);
      send_short_line(0, 3);
      send_long_packet('h000, 40);
      send_scene_frame(1, 63);

      // A line 0 header held behind the frame start before it, and 16 words
      // after it: the FIFO is just full and loses nothing
      wait_reports();
      send('{line_header(0)});
      send_zero_line(0, 16, 40);
      send_scene_frame(1, 63);

      // 60 words after it: the FIFO overflows, and every lost pixel is
      // counted in fifo_overflows
      wait_reports();
      lossy_words        = 60;
      overflows_reported = 0;
      pixels_missing     = 0;
      send('{line_header(0)});
      send_zero_line(0, 60, 40);
      send_scene_frame(1, 63);
      lossy_words = 0;
      wait_reports();
      if (overflows_reported == 0)
        fail("a line 0 header held with 60 words behind it lost no word in the FIFO");
      if (overflows_reported != pixels_missing)
        fail($sformatf("fifo_overflows counted %0d lost words, but %0d pixels are missing",
                       overflows_reported, pixels_missing));

      // Unknown packet cut by a link reset between frames, when no word
      // waits in the receiver: it counts once
      cut_unknown_packet();
      send_scene_frame();
      send_scene_frame();
    endtask

    task send_long_packet(int unsigned header, int length);
      int unsigned words [$];
      words = '{header};
      repeat (length) words.push_back($urandom_range(0, 'hFFF));
      send(words);
    endtask

    task send_zero_line(int line, int length, int gap);
      int unsigned words [$];
      words = '{line_header(line)};
      repeat (length) words.push_back(0);
      send(words, gap);
    endtask

    // The reset falls two core cycles after a core cycle without a link
    // clock edge, so that no word of the packet waits in the receiver
    task cut_unknown_packet();
      int unsigned words [$];
      real         link_rise;
      real         core_rise;
      bit          stop;
      bit          clear;

      words = '{'h3A5};
      stop  = 0;
      fork
        while (!stop) begin
          @(posedge pins.link_clk);
          link_rise = $realtime;
        end
      join_none
      fork
        begin
          drive(1'b1, 12'(words[0]));
          forever begin
            @(negedge pins.link_clk);
            if (stop)
              break;
            words.push_back($urandom_range(0, 'hFFF));
            pins.link_valid = 1;
            pins.link_data  = 12'(words[$]);
          end
        end
      join_none

      repeat (20) @(posedge pins.link_clk);
      do begin
        @(posedge pins.core_clk);
        core_rise = $realtime;
        // no link edge in [core_rise - 2 period, core_rise - period)
        clear = 1;
        for (real rise = link_rise; rise > core_rise - 3.0 * core_period; rise -= LINK_PERIOD_NS)
          if (rise > core_rise - 2.0 * core_period - 0.01 && rise < core_rise - core_period + 0.01)
            clear = 0;
      end while (!clear);
      #1.0;
      stop = 1;
      pins.link_rst_n = 0;
      pins.link_valid = 0;
      feed(words);
      model.link_reset(1'b0);
      take_reports();
      #(8 * LINK_PERIOD_NS);
      pins.link_rst_n = 1;
      wait_link_rises(3);
    endtask

    // ------------------------------------------------------------------------
    // Link reset cutting a line 0 header
    // ------------------------------------------------------------------------

    // Time of link_clk edge n, numbered back from the fall of link_rst_n
    function real link_edge(int edge_number, real fall_ns);
      int count;
      count = 0;
      for (int i = link_rises.size() - 1; i >= 0; i--)
        if (link_rises[i] < fall_ns) begin
          count++;
          if (count == edge_number)
            return link_rises[i];
        end
      return -1.0;
    endfunction

    // N of a word on link_clk edge n: core_clk rises after edge n - 2 and no
    // later than the fall. A rise within EDGE_WINDOW_NS of either end counts
    // in high but not in low.
    function void word_count(int edge_number, real fall_ns, output int exact, output int low,
                             output int high);
      real start_ns;
      exact = 0;
      low   = 0;
      high  = 0;
      if (edge_number <= 2)
        return;
      start_ns = link_edge(edge_number - 2, fall_ns);
      foreach (core_rises[i]) begin
        if (core_rises[i] > start_ns && core_rises[i] <= fall_ns)
          exact++;
        if (core_rises[i] > start_ns + EDGE_WINDOW_NS && core_rises[i] <= fall_ns - EDGE_WINDOW_NS)
          low++;
        if (core_rises[i] > start_ns - EDGE_WINDOW_NS && core_rises[i] <= fall_ns + EDGE_WINDOW_NS)
          high++;
      end
    endfunction

    // A header with N of 0 to 2 is counted, and one with N of 3 or more is
    // parsed. None is lost.
    function int cut_outcome(int count);
      return count <= 2 ? CUT_COUNTED : CUT_PARSED;
    endfunction

    // The open frame holds lines 0 to 55 when a line 0 header is sampled on
    // link_clk edge 'edge_number', and link_rst_n falls 1 to 9 ns after edge
    // 1. A line 0 header is cut because its outcomes differ in the reports.
    // A counted one moves packet_errors of the open frame, a parsed one
    // starts a frame, and a lost one moves neither. Its pixel words are 0, which
    // make no points, and the burst goes on at the pins until the fall.
    // The chip's reports of the cut are held, so that the model can follow
    // the outcome seen where N allows two, and checked after that.
    task cut_line_zero(int edge_number, int gap, output string summary);
      int unsigned words [$];
      int unsigned parsed_words [$];
      real         fall_offset;
      real         fall_ns;
      int          exact;
      int          low;
      int          high;
      bit [2:0]    allowed;
      string       allowed_names;
      int          pixels_low;
      int          pixels_high;
      int          pixel_exact;
      int          pixel_low;
      int          pixel_high;
      int          frame;
      int          packet_base;
      int          seen;
      int          branch;
      int          reports_before;
      int          offset;
      byte unsigned got [$];

      recording = 1;
      link_rises.delete();
      core_rises.delete();
      fork
        while (recording) begin
          @(posedge pins.link_clk);
          link_rises.push_back($realtime);
        end
        while (recording) begin
          @(posedge pins.core_clk);
          core_rises.push_back($realtime);
        end
      join_none

      // Burst up to edge 1
      idle(gap - 1);
      words = '{line_header(0)};
      repeat (scene_width) words.push_back(0);
      for (int i = 0; i < edge_number; i++)
        drive(1'b1, 12'(words[i]));
      @(posedge pins.link_clk);

      // Fall of link_rst_n
      fall_offset = real'($urandom_range(1000, 9000)) / 1000.0;
      if (fall_offset > LINK_PERIOD_NS / 2.0) begin
        @(negedge pins.link_clk);
        pins.link_data = 12'(words[edge_number]);
        #(fall_offset - LINK_PERIOD_NS / 2.0);
      end else begin
        #(fall_offset);
      end
      fall_ns = $realtime;
      holding = 1;
      pins.link_rst_n = 0;
      pins.link_valid = 0;
      #(2.0 * EDGE_WINDOW_NS);

      // Outcomes that the header's N allows. A rise within the window of
      // edge n - 2 or of the fall can count either way, because the chip's
      // synchronizers resolve either way, so both outcomes pass there.
      word_count(edge_number, fall_ns, exact, low, high);
      allowed       = 0;
      allowed_names = "";
      for (int count = low; count <= high; count++)
        allowed[cut_outcome(count)] = 1;
      foreach (outcome_names[i])
        if (allowed[i])
          allowed_names = {allowed_names, allowed_names == "" ? "" : " or ", outcome_names[i]};
      pixels_low    = 0;
      pixels_high   = 0;
      for (int pixel_edge = edge_number - 1; pixel_edge >= 1; pixel_edge--) begin
        word_count(pixel_edge, fall_ns, pixel_exact, pixel_low, pixel_high);
        if (pixel_low >= 3)
          pixels_low++;
        if (pixel_high >= 3)
          pixels_high++;
      end

      #(8 * LINK_PERIOD_NS - 2.0 * EDGE_WINDOW_NS);
      pins.link_rst_n = 1;
      wait_link_rises(3);
      recording = 0;

      // Reports of the cut, after the scan of the frame it ends
      repeat (4500) @(posedge pins.core_clk);
      while (received.size() != 0)
        @(posedge pins.core_clk);
      holding = 0;

      // Outcome seen at the pins
      frame       = model.current_frame;
      packet_base = model.packet_errors;
      seen        = -1;
      foreach (held_sizes[i])
        if (held_sizes[i] < HEADER_BYTES)
          held_sizes.delete();
      if (held_sizes.size() == 1 && field(held_bytes, 0, 2) == frame) begin
        if (held_bytes[10] == packet_base)
          seen = CUT_LOST;
        else if (held_bytes[10] == packet_base + 1)
          seen = CUT_COUNTED;
      end else if (held_sizes.size() == 2 && field(held_bytes, 0, 2) == frame
                   && field(held_bytes, held_sizes[0], 2) == ((frame + 1) & 'hFFFF)) begin
        seen = CUT_PARSED;
      end

      branch = seen;
      if (seen < 0) begin
        branch = cut_outcome(exact);
        fail($sformatf("link cut on edge %0d: %0d reports that fit no outcome", edge_number,
                       held_sizes.size()));
      end else if (!allowed[seen]) begin
        fail($sformatf("link cut on edge %0d: header %s with N %0d (%0d to %0d near edges), expected %s",
                       edge_number, outcome_names[seen], exact, low, high, allowed_names));
      end

      // Model of that outcome
      reports_before = expected.size();
      if (branch == CUT_PARSED) begin
        parsed_words = '{words[0]};
        repeat (pixels_low) parsed_words.push_back(0);
        model.packet(parsed_words);
      end
      model.link_reset(branch != CUT_LOST);
      take_reports();
      for (int i = reports_before; i < expected.size(); i++)
        expected[i].report.cut = 0;
      // Whether a cut line also counts in length_errors is left open, so the
      // short line that the model counts may be missing
      if (branch == CUT_PARSED && expected.size() > reports_before) begin
        expected[$].extra_pixels = pixels_high - pixels_low;
        if (expected[$].report.length_errors > 0) begin
          expected[$].report.length_errors--;
          expected[$].length_slack = 1;
        end
      end

      // Held reports
      offset = 0;
      foreach (held_sizes[i]) begin
        got.delete();
        for (int j = 0; j < held_sizes[i]; j++)
          got.push_back(held_bytes[offset + j]);
        offset += held_sizes[i];
        check_report(got);
      end
      held_bytes.delete();
      held_sizes.delete();

      summary = $sformatf("N %0d (%0d to %0d), fall %0.3f ns after edge 1, expected %s, seen %s, pixels parsed %0d to %0d",
                          exact, low, high, fall_offset, allowed_names,
                          seen < 0 ? "none" : outcome_names[seen], pixels_low, pixels_high);
    endtask

    // Edges 5 and 6 are cut too, because a header on edge 4 reaches N of 3
    // only with the fall within 0.6 ns of the next link_clk edge
    task test_link_cut();
      int    failures_before;
      int    gap;
      string summary;

      if (!$value$plusargs("link_cut_gap=%d", gap) || gap < 1)
        gap = 8;
      learned_people(64, 64, 2);
      send_scene_frame();
      for (int edge_number = 1; edge_number <= 6; edge_number++) begin
        failures_before = failures;
        send_scene_frame(0, 55);
        wait_reports();
        cut_line_zero(edge_number, gap, summary);
        send_scene_frame();
        wait_reports();
        $display("link_cut edge %0d: %s: %s", edge_number, summary,
                 failures == failures_before ? "pass" : "FAIL");
      end
    endtask

    // ------------------------------------------------------------------------
    // Link reset counts
    // ------------------------------------------------------------------------

    localparam int UNKNOWN_TYPE = 'h7;

    function int unsigned valid_word(int unsigned data);
      return 'h1000 | (data & 'hFFF);
    endfunction

    // Link words of a packet whose header is sampled on edge 'edge_number',
    // idle cycles after it, and the pins between edge 1 and the fall
    function void packet_on_edge(int unsigned words [$], int edge_number, ref int unsigned stream [$],
                                 ref int unsigned after);
      stream.delete();
      for (int i = 0; i < edge_number; i++)
        stream.push_back(i < words.size() ? valid_word(words[i]) : 0);
      after = edge_number < words.size() ? valid_word(words[edge_number]) : 0;
    endfunction

    function int unsigned unknown_header(int field_value);
      return (UNKNOWN_TYPE << 8) | (field_value & 'hFF);
    endfunction

    // Fall of link_rst_n fall_offset after the link_clk edge that has just
    // passed, which is edge 1, or 1 to 9 ns after it where fall_offset is
    // negative. Where the fall comes after the falling edge, 'after' goes to
    // the pins there.
    task link_reset_fall(int unsigned after, real fall_offset = -1.0);
      if (fall_offset < 0.0)
        fall_offset = real'($urandom_range(1000, 9000)) / 1000.0;
      if (fall_offset > LINK_PERIOD_NS / 2.0) begin
        @(negedge pins.link_clk);
        pins.link_valid = after[12];
        pins.link_data  = after[11:0];
        #(fall_offset - LINK_PERIOD_NS / 2.0);
      end else begin
        #(fall_offset);
      end
      pins.link_rst_n = 0;
      pins.link_valid = 0;
    endtask

    // Minimum low time, then the idle link cycles after the rise. The
    // caller is left on a rising edge, where a second fall can follow.
    task link_reset_release(int idle_cycles = 3);
      #(8 * LINK_PERIOD_NS);
      pins.link_rst_n = 1;
      wait_link_rises(idle_cycles);
    endtask

    // Link reset after 'stream', one entry a link cycle ({valid, data}), the
    // last one sampled on edge 1. lost is set where the reset loses a packet
    // that is not counted yet.
    task reset_after_stream(int unsigned stream [$], int unsigned after, bit lost,
                            real fall_offset = -1.0);
      foreach (stream[i])
        drive(stream[i][12], stream[i][11:0]);
      @(posedge pins.link_clk);
      link_reset_fall(after, fall_offset);
      model.link_reset(lost);
      take_reports();
      link_reset_release();
    endtask

    task reset_at_header(int unsigned words [$], int edge_number, bit lost,
                         real fall_offset = -1.0);
      int unsigned stream [$];
      int unsigned after;
      packet_on_edge(words, edge_number, stream, after);
      reset_after_stream(stream, after, lost, fall_offset);
    endtask

    // Link reset ten idle cycles after the last packet, which is parsed by then
    task reset_when_idle();
      int unsigned stream [$];
      repeat (10) stream.push_back(0);
      reset_after_stream(stream, 0, 1'b0);
    endtask

    // Lines 0 to 3 of a frame and eight idle cycles
    task open_short_frame();
      send_scene_frame(0, 3);
      idle(7);
    endtask

    task begin_reset_case(output int failures_before);
      wait_reports();
      packet_log      = "";
      failures_before = failures;
    endtask

    task end_reset_case(string name, int failures_before);
      wait_reports();
      $display("link_reset %s: packet_errors%s: %s", name, packet_log,
               failures == failures_before ? "pass" : "FAIL");
    endtask

    // Header on link edges 1 to 5 before the fall, nothing else in flight.
    // Each packet is counted once whatever the header's N, by the reset where
    // it is discarded or cut, else by its own parse (a header alone of a bad
    // type or length), so the model counts one packet for the reset.
    task reset_header_cases();
      int unsigned words [$];
      int          earlier_failures;

      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
        // Line 4 of the open frame, the burst going on up to the fall
        begin_reset_case(earlier_failures);
        open_short_frame();
        words = '{line_header(4)};
        repeat (20) words.push_back(0);
        reset_at_header(words, edge_number, 1'b1);
        end_reset_case($sformatf("line header on edge %0d, frame open", edge_number), earlier_failures);

        // Register write of a new WIDTH, which must not take effect
        begin_reset_case(earlier_failures);
        open_short_frame();
        reset_at_header('{(PACKET_REGISTER << 8) | WIDTH, 128, 0}, edge_number, 1'b1);
        end_reset_case($sformatf("register write on edge %0d, frame open", edge_number), earlier_failures);

        // Unknown type, the burst going on up to the fall
        begin_reset_case(earlier_failures);
        open_short_frame();
        words = '{unknown_header(edge_number)};
        repeat (20) words.push_back($urandom_range(0, 'hFFF));
        reset_at_header(words, edge_number, 1'b1);
        end_reset_case($sformatf("unknown header on edge %0d, frame open", edge_number), earlier_failures);

        // Unknown header alone
        begin_reset_case(earlier_failures);
        open_short_frame();
        reset_at_header('{unknown_header(edge_number)}, edge_number, 1'b1);
        end_reset_case($sformatf("unknown header alone on edge %0d, frame open", edge_number),
                       earlier_failures);

        // A register header alone with no frame open, counted with the next frame
        begin_reset_case(earlier_failures);
        reset_at_header('{(PACKET_REGISTER << 8) | FG_THRESHOLD}, edge_number, 1'b1);
        open_short_frame();
        reset_when_idle();
        end_reset_case($sformatf("register header alone on edge %0d, no frame", edge_number),
                       earlier_failures);
      end
    endtask

    // A header alone on one edge, with the fall stepped over the link cycle
    // and no frame open, so that the word meets the reset in each place on
    // its way to the parser. The next frame carries one count for each reset.
    task reset_sweep_cases();
      int earlier_failures;

      for (int edge_number = 1; edge_number <= 5; edge_number++) begin
        begin_reset_case(earlier_failures);
        for (int step = 0; step < 9; step++) begin
          idle(8);
          reset_at_header('{unknown_header(step)}, edge_number, 1'b1, 1.0 + step);
        end
        open_short_frame();
        reset_when_idle();
        end_reset_case($sformatf("nine headers alone on edge %0d, fall 1 to 9 ns after edge 1",
                                 edge_number), earlier_failures);
      end
    endtask

    // Nothing in flight and nothing discarded
    task reset_idle_cases();
      int earlier_failures;

      begin_reset_case(earlier_failures);
      open_short_frame();
      reset_when_idle();
      end_reset_case("idle link, frame open", earlier_failures);

      begin_reset_case(earlier_failures);
      reset_when_idle();
      open_short_frame();
      reset_when_idle();
      end_reset_case("idle link, no frame", earlier_failures);
    endtask

    // Two pulses of the minimum low time with a short high time between.
    // Every frame after a cut one waits for the cut one's report, because a
    // short frame that ends during the scan before it is an overrun, and the
    // full clear that follows can make the next frame one too.
    task reset_pulse_cases();
      int unsigned stream [$];
      int unsigned after;
      int          earlier_failures;

      // Nothing sent: neither counts
      begin_reset_case(earlier_failures);
      open_short_frame();
      reset_when_idle();
      link_reset_fall(0);
      model.link_reset(1'b0);
      link_reset_release();
      wait_reports();
      open_short_frame();
      reset_when_idle();
      end_reset_case("two pulses, idle link", earlier_failures);

      // A header discarded by the first pulse is counted once
      begin_reset_case(earlier_failures);
      open_short_frame();
      packet_on_edge('{(PACKET_REGISTER << 8) | FG_THRESHOLD, 4, 0}, 1, stream, after);
      reset_after_stream(stream, after, 1'b1);
      link_reset_fall(0);
      model.link_reset(1'b0);
      link_reset_release();
      wait_reports();
      open_short_frame();
      reset_when_idle();
      end_reset_case("two pulses, header discarded by the first", earlier_failures);

      // A header sent in the high time, three idle cycles after the rise,
      // is discarded by the second pulse and counted with the next frame
      begin_reset_case(earlier_failures);
      open_short_frame();
      reset_when_idle();
      packet_on_edge('{unknown_header(1), 1, 2}, 1, stream, after);
      reset_after_stream(stream, after, 1'b1);
      wait_reports();
      open_short_frame();
      reset_when_idle();
      end_reset_case("two pulses, header between them", earlier_failures);
    endtask

    // packet_errors at 255 when the reset discards a header: the count
    // stays at 255, and the next frame counts from 0
    task reset_saturation_cases();
      int bad_packets [2] = '{256, 254};
      int earlier_failures;

      foreach (bad_packets[i]) begin
        begin_reset_case(earlier_failures);
        open_short_frame();
        for (int packet = 0; packet < bad_packets[i]; packet++)
          send('{unknown_header(packet)});
        idle(7);
        reset_at_header('{(PACKET_REGISTER << 8) | FG_THRESHOLD}, 1 + i, 1'b1);
        wait_reports();
        open_short_frame();
        if (i == 0) begin
          send('{unknown_header(0)});
          idle(7);
        end
        reset_when_idle();
        end_reset_case($sformatf("%0d bad packets and a discarded header", bad_packets[i]), earlier_failures);
      end
    endtask

    // Words that wait in the receiver, and packets in flight
    task reset_waiting_cases();
      int unsigned words [$];
      int unsigned stream [$];
      int unsigned after;
      int          earlier_failures;

      // A line 0 header right after a frame start is held, and its pixels
      // wait behind it
      begin_reset_case(earlier_failures);
      send('{line_header(0), 0, 0});
      words = '{line_header(0)};
      repeat (12) words.push_back(0);
      reset_at_header(words, 8, 1'b1);
      end_reset_case("held line 0 header with its pixels behind it", earlier_failures);

      // The held header's packet ended, and a packet of its own waits behind it
      begin_reset_case(earlier_failures);
      send('{line_header(0), 0, 0});
      stream = '{valid_word(line_header(0)), valid_word(0), valid_word(0), 0,
                 valid_word(unknown_header(1)), 0, 0, 0};
      reset_after_stream(stream, 0, 1'b1);
      end_reset_case("held line 0 header and a packet behind it", earlier_failures);

      // Unknown packet in flight, counted by its header alone
      begin_reset_case(earlier_failures);
      open_short_frame();
      words = '{unknown_header(2)};
      repeat (20) words.push_back($urandom_range(0, 'hFFF));
      feed(words);
      reset_at_header(words, 10, 1'b0);
      end_reset_case("unknown packet in flight", earlier_failures);

      // Unknown packet in flight that ended at the pins, with a header
      // discarded behind it: its header's count is the one for both
      begin_reset_case(earlier_failures);
      open_short_frame();
      words = '{unknown_header(3)};
      repeat (7) words.push_back($urandom_range(0, 'hFFF));
      feed(words);
      stream.delete();
      foreach (words[i])
        stream.push_back(valid_word(words[i]));
      stream.push_back(0);
      stream.push_back(valid_word((PACKET_REGISTER << 8) | FG_THRESHOLD));
      reset_after_stream(stream, 0, 1'b0);
      end_reset_case("unknown packet in flight and a header behind it", earlier_failures);

      // Register write in flight that ended at the pins, with a header
      // discarded behind it: one packet is counted for both
      begin_reset_case(earlier_failures);
      open_short_frame();
      stream = '{valid_word((PACKET_REGISTER << 8) | FG_THRESHOLD), valid_word(4), valid_word(0),
                 valid_word(0), 0, valid_word(unknown_header(4))};
      reset_after_stream(stream, 0, 1'b1);
      end_reset_case("register write in flight and a header behind it", earlier_failures);
    endtask

    // Time of rising edge 'count' of link_clk (core_clk where 'core' is
    // set) after time_ns, -1 if none was recorded
    function real edge_after(bit core, real time_ns, int count = 1);
      real rises [$];
      rises = core ? core_rises : link_rises;
      foreach (rises[i])
        if (rises[i] > time_ns) begin
          count--;
          if (count == 0)
            return rises[i];
        end
      return -1.0;
    endfunction

    // A burst that outlasts a core reset is counted once with the next frame
    // that ends where the link domain sampled it high on the third link_clk
    // edge after core_rst_n rose, however soon link_rst_n falls after that
    // edge. A fall before it counts nothing. The fall stops the burst and
    // comes fall_ns after the rise, or after that link_clk edge where
    // after_sample is set. An edge within EDGE_WINDOW_NS of the fall counts
    // either way.
    task reset_after_dropped_burst(real fall_ns, bit after_sample, ref string summary);
      int    earlier_failures;
      bit    stop;
      real   rise_ns;
      real   sample_early;
      real   sample_late;
      bit    must_count;
      bit    may_count;
      string allowed;

      begin_reset_case(earlier_failures);
      recording = 1;
      link_rises.delete();
      core_rises.delete();
      fork
        while (recording) begin
          @(posedge pins.link_clk);
          link_rises.push_back($realtime);
        end
        while (recording) begin
          @(posedge pins.core_clk);
          core_rises.push_back($realtime);
        end
      join_none

      // Core reset of the minimum low time in the middle of the burst
      drive(1'b1, 12'(line_header(9)));
      repeat (5) drive(1'b1, 12'($urandom));
      #2.0;
      restart_model(0);
      collecting      = 0;
      pins.core_rst_n = 0;
      repeat (8) drive(1'b1, 12'($urandom));
      #2.0;
      pins.core_rst_n      = 1;
      rise_ns              = $realtime;
      previous_end_ns      = $realtime;
      previous_may_overrun = 0;
      collecting           = 1;

      // link_clk is exactly periodic, so the third edge is known ahead
      if (after_sample)
        fall_ns += link_rises[$] + 3.0 * LINK_PERIOD_NS - rise_ns;

      // Burst on up to the link reset
      stop = 0;
      fork
        while (!stop) begin
          @(negedge pins.link_clk);
          if (!stop)
            pins.link_data = 12'($urandom);
        end
      join_none
      #(fall_ns);
      stop            = 1;
      pins.link_rst_n = 0;
      pins.link_valid = 0;

      // A fall on a link_clk edge would put the rise on one too, and the
      // three idle cycles after it would then be two
      #(8 * LINK_PERIOD_NS);
      @(negedge pins.link_clk);
      pins.link_rst_n = 1;
      wait_link_rises(3);
      recording = 0;

      // Expected count
      sample_early = edge_after(1'b0, rise_ns - EDGE_WINDOW_NS, 3);
      sample_late  = edge_after(1'b0, rise_ns + EDGE_WINDOW_NS, 3);
      must_count   = rise_ns + fall_ns > sample_late + EDGE_WINDOW_NS;
      may_count    = rise_ns + fall_ns > sample_early - EDGE_WINDOW_NS;
      if (must_count) begin
        model.dropped_packet();
        allowed = "1";
      end else if (may_count) begin
        packet_slack_next = 1;
        allowed = "0 or 1";
      end else begin
        allowed = "0";
      end
      model.link_reset(1'b0);
      take_reports();

      // Frames of the core's reset values would take too long
      write_register(WIDTH, 64);
      write_register(HEIGHT, 64);
      open_short_frame();
      reset_when_idle();
      end_reset_case($sformatf("burst dropped after a core reset, link reset %0.2f ns after it (edge 3 at %0.2f), expected %s",
                               fall_ns, sample_late - rise_ns, allowed),
                     earlier_failures);
      summary = {summary, $sformatf(" %0.2f/%0d", fall_ns, last_packet_errors)};
      if (failures != earlier_failures)
        summary = {summary, "!"};
    endtask

    // A line 0 header held behind the frame start before it, with 22 data
    // words written behind it: the FIFO loses the last six, the last of them
    // on edge 1, and the reset must not drop the losses still on their way
    task reset_during_overflow();
      int unsigned stream [$];
      int          earlier_failures;

      begin_reset_case(earlier_failures);
      lossy_words        = 16;
      overflows_reported = 0;
      stream = '{valid_word(line_header(0)), 0, valid_word(line_header(0))};
      repeat (24) stream.push_back(valid_word(0));
      feed('{line_header(0)});
      reset_after_stream(stream, 0, 1'b1);
      open_short_frame();
      reset_when_idle();
      wait_reports();
      lossy_words = 0;
      if (overflows_reported != 6)
        fail($sformatf("a link reset with the FIFO losing words left %0d losses in fifo_overflows, expected 6",
                       overflows_reported));
      end_reset_case("held header with the FIFO overflowing", earlier_failures);
    endtask

    task test_link_reset();
      string burst_summary;
      int    burst_failures;
      real   late_falls [3] = '{60.0, 75.0, 90.0};

      learned_people(64, 64, 2);
      send_scene_frame();
      reset_header_cases();
      reset_sweep_cases();
      reset_idle_cases();
      reset_pulse_cases();
      reset_saturation_cases();
      reset_waiting_cases();
      reset_during_overflow();
      // Link reset from 0 to 4.5 link cycles after the core reset's release,
      // three later ones, and four 1 ns after the link_clk edge that samples
      // the burst, mostly before the core can see the release
      burst_summary  = "";
      burst_failures = failures;
      for (int step = 0; step <= 45; step++)
        reset_after_dropped_burst(1.0 * step, 1'b0, burst_summary);
      foreach (late_falls[i])
        reset_after_dropped_burst(late_falls[i], 1'b0, burst_summary);
      repeat (4)
        reset_after_dropped_burst(1.0, 1'b1, burst_summary);
      // One line for the gate run's log reader, in the form of a reset case
      $display("link_reset burst trials, ns after core_rst_n rose/packet_errors, ! failed:%s: %s",
               burst_summary, failures == burst_failures ? "pass" : "FAIL");
      wait_reports();
      send_scene_frame();
    endtask

    // ------------------------------------------------------------------------
    // Constrained-random mix
    // ------------------------------------------------------------------------

    task random_configuration();
      int widths [5]  = '{64, 72, 80, 96, 128};
      int heights [3] = '{64, 72, 80};
      int width;
      int height;
      width  = widths[$urandom_range(0, 4)];
      height = heights[$urandom_range(0, 2)];
      write_camera(width, height, 32 + $urandom_range(0, 8) - 4, 32 + $urandom_range(0, 8) - 4,
                   $urandom_range(0, 40) - 20, $urandom_range(0, 40) - 20);
      write_register(FG_THRESHOLD, $urandom_range(2, 6));
      write_register(UPDATE_PERIOD, $urandom_range(0, 3));
      write_register(PEAK_THRESHOLD, $urandom_range(0, 4));
      write_register(MIN_HEIGHT, $urandom_range(0, 120));
      setup_people(width, height, $urandom_range(1, 4));
    endtask

    task random_error_packet();
      int unsigned words [$];
      case ($urandom_range(0, 4))
        0: words = '{($urandom_range(3, 15) << 8) | $urandom_range(0, 255), $urandom, $urandom};
        1: words = '{(PACKET_REGISTER << 8) | $urandom_range(0, 17), $urandom};
        2: words = '{(PACKET_REGISTER << 8) | $urandom_range(18, 255), $urandom, $urandom};
        3: words = '{(PACKET_REGISTER << 8) | WIDTH, $urandom_range(0, 'hFFF), 0};
        default: words = '{(PACKET_REGISTER << 8) | HEIGHT, $urandom_range(241, 255), 0};
      endcase
      if (words.size() == 3 && (words[0] >> 8) == PACKET_REGISTER && (words[0] & 'hFF) == WIDTH)
        words[1] = words[1] | 1;
      send(words);
    endtask

    task test_random();
      int          event_kind;
      int unsigned period;

      random_configuration();
      send_scene_frame();
      for (int frame = 0; frame < 12; frame++) begin
        event_kind = $urandom_range(0, 99);
        period     = model.active[UPDATE_PERIOD];

        for (int line = 0; line < scene_height; line++) begin
          if ($urandom_range(0, 99) < 4)
            random_error_packet();
          if ($urandom_range(0, 99) < 3)
            write_register($urandom_range(0, 2) == 0 ? FG_THRESHOLD : PEAK_THRESHOLD, $urandom_range(1, 6));

          if (event_kind < 10 && line == 58 && !model.learning
              && (period == 0 || model.current_frame % period != 0)) begin
            // Link reset on an idle cycle of a normal frame. The last word of
            // the packet before it was sampled on edge 1, so it is lost.
            pins.link_rst_n = 0;
            pins.link_valid = 0;
            model.link_reset(1'b1);
            take_reports(0, scene_width);
            #(8 * LINK_PERIOD_NS);
            pins.link_rst_n = 1;
            wait_link_rises(3);
            break;
          end
          if (event_kind >= 10 && event_kind < 16 && line == 60) begin
            wait_reports();
            restart_model(0);
            pulse_core_reset($urandom_range(0, 1));
            pins.link_valid = 0;
            wait_link_rises(3);
            random_configuration();
            break;
          end
          if (event_kind >= 16 && event_kind < 26 && line == 20)
            continue;
          if (event_kind >= 26 && event_kind < 32 && line == 33) begin
            send_short_line(line, $urandom_range(1, scene_width + 20));
            continue;
          end
          send_scene_line(line);
        end
        move_people();

        if ($urandom_range(0, 99) < 15) begin
          random_configuration();
        end
      end
      send_scene_frame();
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    task run();
      pins.link_rst_n = 1;
      pins.core_rst_n = 0;
      pins.link_valid = 0;
      pins.link_data  = 0;
      pins.scan_mode  = 0;
      pins.scan_en    = 0;
      pins.scan_in    = 0;
      pins.bist_en    = 0;
      collecting      = 0;
      link_ignored    = 0;
      next_flags      = 0;
      lossy_words     = 0;
      carry           = '{0, 0, 0};
      slack           = '{0, 0, 0};

      if (!$value$plusargs("period_ns=%f", core_period))
        core_period = 9.708;

      if (!$value$plusargs("test=%s", test_name))
        test_name = "workload";
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
      plant_mismatch = $test$plusargs("plant_mismatch");
      if (!$value$plusargs("max_failures=%d", max_failures) || max_failures < 1)
        max_failures = 10;

      case (test_name)
        "workload":  watchdog_ns = 4.0e6;
        "bist":      watchdog_ns = 1.4e6;
        "resets":    watchdog_ns = 3.0e6;
        "ray":       watchdog_ns = 3.0e6;
        "frame_gap": watchdog_ns = 4.0e6;
        "link_reset": watchdog_ns = 3.0e6;
        default:     watchdog_ns = 2.0e6;
      endcase

      random_start();

      case (test_name)
        "workload":   test_workload();
        "virus":      test_virus();
        "bist":       test_bist();
        "forwarding": test_forwarding();
        "peaks":      test_peaks();
        "resets":     test_resets();
        "window":     test_window();
        "frame_gap":  test_frame_gap();
        "ray":        test_ray();
        "errors":     test_errors();
        "link_cut":   test_link_cut();
        "link_reset": test_link_reset();
        "random":     test_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase

      finish();
    endtask

  endclass

endpackage
