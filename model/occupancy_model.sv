// ============================================================================
// occupancy_model.sv    reference model of the occupancy report stream
// ============================================================================

package occupancy_model_pkg;

  import occupancy_pkg::PEAK_COUNT;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int WIDTH            = 'h00;
  localparam int HEIGHT           = 'h01;
  localparam int FG_THRESHOLD     = 'h02;
  localparam int UPDATE_PERIOD    = 'h03;
  localparam int DEPTH_K          = 'h04;
  localparam int RAY_X0           = 'h05;
  localparam int RAY_Y0           = 'h06;
  localparam int RAY_Z0           = 'h07;
  localparam int RAY_X_PIXEL_STEP = 'h08;
  localparam int RAY_Y_PIXEL_STEP = 'h09;
  localparam int RAY_Z_PIXEL_STEP = 'h0A;
  localparam int RAY_X_LINE_STEP  = 'h0B;
  localparam int RAY_Y_LINE_STEP  = 'h0C;
  localparam int RAY_Z_LINE_STEP  = 'h0D;
  localparam int GRID_OFFSET      = 'h0E;
  localparam int CAMERA_HEIGHT    = 'h0F;
  localparam int MIN_HEIGHT       = 'h10;
  localparam int PEAK_THRESHOLD   = 'h11;
  localparam int REGISTER_COUNT   = 18;

  localparam int PACKET_LINE     = 1;
  localparam int PACKET_REGISTER = 2;

  localparam int GRID_SIZE    = 64;
  localparam int HEADER_BYTES = 13;

  typedef int unsigned register_file_t [REGISTER_COUNT];

  function automatic int unsigned register_mask(int address);
    case (address)
      WIDTH:                                                  return 'h1FF;
      HEIGHT, FG_THRESHOLD, UPDATE_PERIOD, MIN_HEIGHT,
      PEAK_THRESHOLD:                                         return 'hFF;
      RAY_X0, RAY_Y0, RAY_Z0, GRID_OFFSET, CAMERA_HEIGHT:     return 'hFFFF;
      default:                                                return 'hFF_FFFF;
    endcase
  endfunction

  function automatic int unsigned register_reset_value(int address);
    case (address)
      WIDTH:          return 320;
      HEIGHT:         return 240;
      FG_THRESHOLD:   return 4;
      UPDATE_PERIOD:  return 8;
      PEAK_THRESHOLD: return 1;
      default:        return 0;
    endcase
  endfunction

  function automatic longint sign_extend(longint value, int bits);
    longint mask;
    mask = (longint'(1) <<< bits) - 1;
    value = value & mask;
    if (value >= (longint'(1) <<< (bits - 1)))
      value = value - (longint'(1) <<< bits);
    return value;
  endfunction

  // Ray component at pixel (x, line), bits [27:12] of the 28-bit sum
  function automatic longint ray_component(int unsigned start, int unsigned line_step,
                                           int unsigned pixel_step, int x, int line);
    longint sum;
    sum = (sign_extend(start, 16) <<< 12)
        + longint'(line) * sign_extend(line_step, 24)
        + longint'(x) * sign_extend(pixel_step, 24);
    return sign_extend(sum >>> 12, 16);
  endfunction

  // Projection of one foreground pixel; hit is 0 for a dropped point
  function automatic void project(input register_file_t registers, input int x,
                                  input int line, input int unsigned word, output bit hit,
                                  output int column, output int row, output int height);
    longint depth;
    longint ray_x;
    longint ray_y;
    longint ray_z;
    longint floor_x;
    longint floor_y;
    longint point_height;
    longint offset_x;
    longint offset_y;

    depth = longint'(registers[DEPTH_K]) / longint'(word);
    if (depth > 65535)
      depth = 65535;

    ray_x = ray_component(registers[RAY_X0], registers[RAY_X_LINE_STEP],
                          registers[RAY_X_PIXEL_STEP], x, line);
    ray_y = ray_component(registers[RAY_Y0], registers[RAY_Y_LINE_STEP],
                          registers[RAY_Y_PIXEL_STEP], x, line);
    ray_z = ray_component(registers[RAY_Z0], registers[RAY_Z_LINE_STEP],
                          registers[RAY_Z_PIXEL_STEP], x, line);

    floor_x      = (depth * ray_x) >>> 16;
    floor_y      = (depth * ray_y) >>> 16;
    point_height = longint'(registers[CAMERA_HEIGHT]) - ((depth * ray_z) >>> 16);

    offset_x = sign_extend(registers[GRID_OFFSET], 8);
    offset_y = sign_extend(registers[GRID_OFFSET] >> 8, 8);

    column = int'(floor_x + offset_x);
    row    = int'(floor_y + offset_y);
    hit    = floor_x + offset_x >= 0 && floor_x + offset_x < GRID_SIZE
          && floor_y + offset_y >= 0 && floor_y + offset_y < GRID_SIZE
          && point_height >= longint'(registers[MIN_HEIGHT]);
    height = point_height > 255 ? 255 : (point_height < 0 ? 0 : int'(point_height));
  endfunction

  // ==========================================================================
  // Report of one frame
  // ==========================================================================

  class occupancy_report;

    int unsigned frame;
    bit          learning;
    bit          incomplete;
    bit          overrun;
    bit          points_lost;
    int unsigned pixels;
    int unsigned points;
    int unsigned length_errors;
    int unsigned packet_errors;
    int unsigned fifo_overflows;
    int unsigned peak_column [$];
    int unsigned peak_row [$];
    int unsigned peak_count [$];
    int unsigned peak_height [$];

    // The line that ended the frame was a length error, which the chip
    // can count with this frame or with the next.
    bit ended_by_length_error;

    // Ended by link_rst_n, so the cut line's pixels and length error are
    // not known
    bit cut;

    function automatic byte unsigned status();
      return byte'({points_lost, overrun, incomplete, learning});
    endfunction

    function automatic void bytes(ref byte unsigned data [$]);
      data.delete();
      data.push_back(frame[7:0]);
      data.push_back(frame[15:8]);
      data.push_back(status());
      data.push_back(pixels[7:0]);
      data.push_back(pixels[15:8]);
      data.push_back(pixels[23:16]);
      data.push_back(points[7:0]);
      data.push_back(points[15:8]);
      data.push_back(points[23:16]);
      data.push_back(length_errors[7:0]);
      data.push_back(packet_errors[7:0]);
      data.push_back(fifo_overflows[7:0]);
      data.push_back(byte'(peak_count.size()));
      foreach (peak_count[i]) begin
        data.push_back(byte'(peak_column[i]));
        data.push_back(byte'(peak_row[i]));
        data.push_back(byte'(peak_count[i]));
        data.push_back(byte'(peak_height[i]));
      end
    endfunction

  endclass

  // ==========================================================================
  // Chip model
  // ==========================================================================

  class occupancy_model;

    register_file_t shadow;
    register_file_t active;

    byte unsigned background  [240][320];
    byte unsigned grid_count  [GRID_SIZE][GRID_SIZE];
    byte unsigned grid_height [GRID_SIZE][GRID_SIZE];

    bit          learn_request;
    bit          in_frame;
    bit          learning;
    bit          complete;
    int          last_line;
    int          next_line;
    int unsigned frame_number;
    int unsigned current_frame;
    int unsigned previous_width;
    int unsigned previous_height;

    int unsigned pixels;
    int unsigned points;
    int unsigned length_errors;
    int unsigned packet_errors;
    int unsigned fifo_overflows;

    int unsigned frames_started;
    occupancy_report reports [$];

    function new();
      foreach (background[y, x])
        background[y][x] = 0;
      reset();
    endfunction

    // core_rst_n or leaving BIST
    function void reset();
      foreach (shadow[i])
        shadow[i] = register_reset_value(i);
      active          = shadow;
      learn_request   = 1;
      in_frame        = 0;
      learning        = 0;
      frame_number    = 0;
      previous_width  = active[WIDTH];
      previous_height = active[HEIGHT];
      pixels          = 0;
      points          = 0;
      length_errors   = 0;
      packet_errors   = 0;
      fifo_overflows  = 0;
    endfunction

    // link_rst_n: lost is set where the reset loses a packet that is not
    // counted yet. That one packet is counted with the frame that the reset
    // ends, or with the next frame where none is open.
    function void link_reset(bit lost);
      if (lost)
        count(packet_errors);
      if (in_frame) begin
        complete = 0;
        end_frame();
        reports[$].cut = 1;
      end
    endfunction

    // A packet that the chip drops whole and counts
    function void dropped_packet();
      count(packet_errors);
    endfunction

    // One packet as sampled on the link, header first
    function void packet(int unsigned words [$]);
      int unsigned header;
      header = words[0] & 'hFFF;
      case (header >> 8)
        PACKET_LINE:     line_packet(int'(header & 'hFF), words);
        PACKET_REGISTER: register_packet(int'(header & 'hFF), words);
        default:         count(packet_errors);
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Packets
    // ------------------------------------------------------------------------

    local function void count(ref int unsigned counter);
      if (counter < 255)
        counter++;
    endfunction

    local function void register_packet(int address, int unsigned words [$]);
      int unsigned value;

      if (words.size() != 3 || address >= REGISTER_COUNT) begin
        count(packet_errors);
        return;
      end

      value = ((words[1] & 'hFFF) | ((words[2] & 'hFFF) << 12)) & register_mask(address);

      if (address == WIDTH && (value % 8 != 0 || value < 64 || value > 320)
          || address == HEIGHT && (value < 64 || value > 240)) begin
        count(packet_errors);
        return;
      end

      if (address == PEAK_THRESHOLD && value == 0)
        value = 1;
      shadow[address] = value;
    endfunction

    local function void line_packet(int line, int unsigned words [$]);
      int length;

      if (!in_frame) begin
        if (line != 0) begin
          count(length_errors);
          return;
        end
        start_frame();
      end else if (line <= last_line) begin
        count(length_errors);
        complete = 0;
        end_frame();
        reports[$].ended_by_length_error = 1;
        if (line != 0)
          return;
        start_frame();
      end

      if (line >= int'(active[HEIGHT])) begin
        count(length_errors);
        complete = 0;
        return;
      end

      length = words.size() - 1;
      if (length != int'(active[WIDTH])) begin
        count(length_errors);
        complete = 0;
      end
      if (line != next_line)
        complete = 0;
      next_line = line + 1;
      last_line = line;

      for (int x = 0; x < length && x < int'(active[WIDTH]); x++)
        pixel(x, line, words[x + 1] & 'hFFF);

      if (line == int'(active[HEIGHT]) - 1)
        end_frame();
    endfunction

    // ------------------------------------------------------------------------
    // Frames
    // ------------------------------------------------------------------------

    local function void start_frame();
      active = shadow;
      if (active[WIDTH] != previous_width || active[HEIGHT] != previous_height)
        learn_request = 1;
      previous_width  = active[WIDTH];
      previous_height = active[HEIGHT];

      learning      = learn_request;
      current_frame = frame_number;
      frame_number  = (frame_number + 1) & 'hFFFF;
      foreach (grid_count[y, x]) begin
        grid_count[y][x]  = 0;
        grid_height[y][x] = 0;
      end
      pixels    = 0;
      points    = 0;
      complete  = 1;
      next_line = 0;
      last_line = -1;
      in_frame  = 1;
      frames_started++;
    endfunction

    local function void end_frame();
      occupancy_report report;

      report                = new();
      report.frame          = current_frame;
      report.learning       = learning;
      report.incomplete     = !complete;
      report.pixels         = pixels;
      report.points         = points;
      report.length_errors  = length_errors;
      report.packet_errors  = packet_errors;
      report.fifo_overflows = fifo_overflows;
      if (!learning)
        find_peaks(report);
      reports.push_back(report);

      if (learning && complete)
        learn_request = 0;
      length_errors  = 0;
      packet_errors  = 0;
      fifo_overflows = 0;
      in_frame       = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Pixels and points
    // ------------------------------------------------------------------------

    local function void pixel(int x, int line, int unsigned word);
      int unsigned disparity;
      int unsigned base;
      bit          hit;
      int          column;
      int          row;
      int          height;

      disparity = (word >> 4) & 'hFF;
      pixels++;

      if (learning) begin
        background[line][x] = byte'(disparity);
        return;
      end
      if (word == 0)
        return;

      base = background[line][x];
      if (disparity > base + active[FG_THRESHOLD]) begin
        project(active, x, line, word, hit, column, row, height);
        if (hit) begin
          points++;
          if (grid_count[row][column] != 255)
            grid_count[row][column]++;
          if (height > int'(grid_height[row][column]))
            grid_height[row][column] = byte'(height);
        end
      end

      // Background step on update frames
      if (active[UPDATE_PERIOD] != 0 && current_frame % active[UPDATE_PERIOD] == 0) begin
        if (disparity > base)
          background[line][x] = byte'(base + 1);
        else if (disparity < base)
          background[line][x] = byte'(base - 1);
      end
    endfunction

    local function int unsigned cell_count(int column, int row);
      if (column < 0 || column >= GRID_SIZE || row < 0 || row >= GRID_SIZE)
        return 0;
      return grid_count[row][column];
    endfunction

    // Peak order key: count, then height, then lower raster index first
    local function int unsigned peak_key(int column, int row);
      return (int'(grid_count[row][column]) << 20) | (int'(grid_height[row][column]) << 12)
           | (4095 - (row * GRID_SIZE + column));
    endfunction

    local function void find_peaks(occupancy_report report);
      int unsigned keys [$];
      int unsigned centre;
      int unsigned key;
      int          place;
      int          index;

      for (int row = 0; row < GRID_SIZE; row++)
        for (int column = 0; column < GRID_SIZE; column++) begin
          centre = grid_count[row][column];
          if (centre < active[PEAK_THRESHOLD])
            continue;
          if (!(centre >  cell_count(column - 1, row - 1) && centre >  cell_count(column, row - 1)
             && centre >  cell_count(column + 1, row - 1) && centre >  cell_count(column - 1, row)
             && centre >= cell_count(column + 1, row)     && centre >= cell_count(column - 1, row + 1)
             && centre >= cell_count(column, row + 1)     && centre >= cell_count(column + 1, row + 1)))
            continue;

          // Insertion into the list, strongest first
          key   = peak_key(column, row);
          place = keys.size();
          while (place > 0 && keys[place - 1] < key)
            place--;
          if (place < PEAK_COUNT) begin
            keys.insert(place, key);
            if (keys.size() > PEAK_COUNT)
              void'(keys.pop_back());
          end
        end

      foreach (keys[i]) begin
        index = 4095 - int'(keys[i] & 'hFFF);
        report.peak_column.push_back(index % GRID_SIZE);
        report.peak_row.push_back(index / GRID_SIZE);
        report.peak_count.push_back(grid_count[index / GRID_SIZE][index % GRID_SIZE]);
        report.peak_height.push_back(grid_height[index / GRID_SIZE][index % GRID_SIZE]);
      end
    endfunction

  endclass

endpackage
