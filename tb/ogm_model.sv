package ogm_model_pkg;

  localparam int SLICES = 8;
  localparam int ROWS = 64;
  localparam int COLUMNS = 128;

  class ogm_model;

    byte cells [SLICES][ROWS][COLUMNS];
    byte next [SLICES][ROWS][COLUMNS];
    byte threshold;
    byte sat_min;
    byte sat_max;
    int unsigned frames;

    function new();
      reset();
    endfunction

    function void reset();
      clear();
      threshold = 0;
      sat_min = -128;
      sat_max = 127;
      frames = 0;
    endfunction

    function void clear();
      foreach (cells[n, y, x])
        cells[n][y][x] = 0;
    endfunction

    function byte clamp(int value);
      if (value < sat_min)
        return sat_min;
      if (value > sat_max)
        return sat_max;
      return byte'(value);
    endfunction

    function int value_at(int n, int x, int y);
      if (x < 0 || x >= COLUMNS || y < 0 || y >= ROWS)
        return 0;
      return cells[n][y][x];
    endfunction

    function logic [63:0] column(int x, int y);
      logic [63:0] word;
      for (int n = 0; n < SLICES; n++)
        word[8*n +: 8] = cells[n][y][x];
      return word;
    endfunction

    // integration

    function void update(logic [44:0] beat);
      int x;
      int y;
      int delta;
      x = beat[6:0];
      y = beat[12:7];
      for (int n = 0; n < SLICES; n++) begin
        delta = int'(signed'(beat[13 + 4*n +: 4]));
        cells[n][y][x] = clamp(cells[n][y][x] + delta);
      end
    endfunction

    // transform setup

    static function int passes(int dtheta);
      int magnitude;
      magnitude = dtheta < 0 ? -dtheta : dtheta;
      return magnitude <= 4096 ? 1 : (magnitude + 4095) / 4096;
    endfunction

    static function void trigonometry(int phi, output longint cos_q, output longint sin_q);
      longint p2;
      longint p3;
      p2 = (longint'(phi) * phi) >>> 16;
      cos_q = 65536 - (p2 >>> 1);
      p3 = (p2 * phi) >>> 16;
      sin_q = phi - ((p3 * 10923) >>> 16);
    endfunction

    // warp

    function void warp_pass(longint origin_x, longint origin_y, longint cos_q, longint sin_q);
      longint sx;
      longint sy;
      longint lane_x;
      longint lane_y;
      longint ax;
      longint ay;
      longint r;
      int fx;
      int fy;
      int weight;
      int a;
      int b;
      int c;
      int d;
      int h_top;
      int h_bottom;
      int s;
      for (int y = 0; y < ROWS; y++) begin
        for (int w = 0; w < COLUMNS / 8; w++) begin
          sx = origin_x + 8 * w * cos_q - y * sin_q;
          sy = origin_y + 8 * w * sin_q + y * cos_q;
          r = (2 * sy + 7 * sin_q) >>> 17;
          for (int i = 0; i < 8; i++) begin
            lane_x = sx + i * cos_q;
            lane_y = sy + i * sin_q;
            ax = lane_x >>> 16;
            ay = lane_y >>> 16;
            fx = int'((lane_x >>> 12) & 15);
            fy = int'((lane_y >>> 12) & 15);

            // rows outside the window take the nearest window row
            if (ay == r)
              weight = fy;
            else if (ay < r)
              weight = 0;
            else
              weight = 16;

            for (int n = 0; n < SLICES; n++) begin
              a = value_at(n, int'(ax), int'(r));
              b = value_at(n, int'(ax) + 1, int'(r));
              c = value_at(n, int'(ax), int'(r) + 1);
              d = value_at(n, int'(ax) + 1, int'(r) + 1);
              h_top = a * (16 - fx) + b * fx;
              h_bottom = c * (16 - fx) + d * fx;
              s = h_top * (16 - weight) + h_bottom * weight;
              next[n][y][8*w + i] = clamp((s + 128) >>> 8);
            end
          end
        end
      end
      cells = next;
    endfunction

    function void warp(logic [47:0] odometry);
      int dx;
      int dy;
      int dtheta;
      int count;
      int phi;
      longint cos_q;
      longint sin_q;
      longint origin_x;
      longint origin_y;
      dx = int'(signed'(odometry[15:0]));
      dy = int'(signed'(odometry[31:16]));
      dtheta = int'(signed'(odometry[47:32]));
      count = passes(dtheta);
      phi = dtheta / count;
      trigonometry(phi, cos_q, sin_q);
      for (int pass = 0; pass < count; pass++) begin
        origin_x = 64 * 65536 - 64 * cos_q + 32 * sin_q;
        origin_y = 32 * 65536 - 64 * sin_q - 32 * cos_q;

        // translation in the first pass only, so in the original frame
        if (pass == 0) begin
          origin_x += longint'(dx) <<< 8;
          origin_y += longint'(dy) <<< 8;
        end

        warp_pass(origin_x, origin_y, cos_q, sin_q);
      end
      frames++;
    endfunction

    // swept path and slice reduction

    function logic [15:0] path(logic [15:0] request);
      int y0;
      int slope;
      int half_width;
      int length;
      int centre;
      int first_row;
      int last_row;
      bit found;
      int lowest;
      int nearest_x;
      int nearest_row;
      y0 = request[5:0];
      slope = int'(signed'(request[9:6]));
      half_width = request[12:10];
      length = request[15:13];
      found = 0;
      lowest = SLICES;
      nearest_x = 0;
      nearest_row = 0;
      for (int x = 64; x < 64 + 8 * (length + 1); x++) begin
        centre = y0 + ((slope * (x - 64)) >>> 3);
        first_row = centre - half_width < 0 ? 0 : centre - half_width;
        last_row = centre + half_width > ROWS - 1 ? ROWS - 1 : centre + half_width;
        for (int row = first_row; row <= last_row; row++) begin
          for (int n = 0; n < SLICES; n++) begin
            if (cells[n][row][x] > threshold) begin
              if (!found) begin
                nearest_x = x;
                nearest_row = row;
              end
              found = 1;
              if (n < lowest)
                lowest = n;
            end
          end
        end
      end
      if (!found)
        return 16'h0000;
      return {1'b1, 3'(lowest), 6'(nearest_row), 6'(nearest_x - 64)};
    endfunction

  endclass

endpackage
