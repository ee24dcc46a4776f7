package dpc_model_pkg;

  localparam int MAX_PLANES = 8;
  localparam int MAX_RECTS = 16;

  typedef struct packed {
    logic        enable;
    logic [39:0] base;
    logic [15:0] stride;
    logic [11:0] x;
    logic [11:0] y;
    logic [11:0] width;
    logic [11:0] height;
    logic [7:0]  alpha;
  } plane_set_t;

  typedef struct packed {
    logic [15:0] top;
    logic [15:0] bottom;
  } rect_t;

  typedef struct packed {
    plane_set_t [MAX_PLANES-1:0] planes;
    rect_t [MAX_RECTS-1:0]       rects;
    logic [4:0]                  rect_count;
    logic                        overflow;
  } frame_set_t;

  typedef struct packed {
    logic [15:0] hactive;
    logic [15:0] htotal;
    logic [15:0] hsync_start;
    logic [15:0] hsync_width;
    logic [15:0] vactive;
    logic [15:0] vtotal_min;
    logic [15:0] vtotal_max;
    logic [15:0] vsync_start;
    logic [15:0] vsync_width;
    logic [15:0] vrr_lead;
    logic [15:0] psr_frames;
  } timing_set_t;

  // memory image, one entry per 32-byte beat
  logic [255:0] image [logic [34:0]];

  // unwritten memory reads as a fixed hash of the address
  function automatic logic [31:0] fill_pixel(logic [39:0] address);
    logic [63:0] x;
    x = {24'h0, address[39:2], 2'b00} ^ 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    x = x ^ (x >> 31);
    return x[31:0];
  endfunction

  function automatic void clear_image();
    image.delete();
  endfunction

  function automatic void write_beat(logic [39:0] address, logic [255:0] data);
    image[address[39:5]] = data;
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] address);
    logic [255:0] data;
    if (image.exists(address[39:5])) return image[address[39:5]];
    for (int i = 0; i < 8; i++) data[32*i +: 32] = fill_pixel({address[39:5], 5'h0} + 40'(4 * i));
    return data;
  endfunction

  function automatic logic [31:0] read_pixel(logic [39:0] address);
    if (image.exists(address[39:5])) return image[address[39:5]][32*address[4:2] +: 32];
    return fill_pixel(address);
  endfunction

  function automatic void write_pixel(logic [39:0] address, logic [31:0] pixel);
    logic [255:0] data;
    data = read_beat(address);
    data[32*address[4:2] +: 32] = pixel;
    image[address[39:5]] = data;
  endfunction

  // blend arithmetic
  function automatic int unsigned div255(int unsigned value);
    int unsigned t;
    t = value + 128;
    return (t + (t >> 8)) >> 8;
  endfunction

  function automatic int unsigned div1023(int unsigned value);
    int unsigned t;
    t = value + 512;
    return (t + (t >> 10)) >> 10;
  endfunction

  function automatic logic [9:0] blend_component(logic [9:0] source, logic [9:0] below,
                                                 logic [1:0] pixel_alpha, logic [7:0] plane_alpha);
    int unsigned effective;
    int unsigned weight;
    int unsigned sum;
    effective = div255(85 * int'(pixel_alpha) * int'(plane_alpha));
    weight = 1023 - (effective * 4 + (effective >> 6));
    sum = div255(int'(source) * int'(plane_alpha)) + div1023(int'(below) * weight);
    return (sum > 1023) ? 10'd1023 : sum[9:0];
  endfunction

  function automatic logic [29:0] blend_pixel(logic [31:0] source, logic [29:0] below, logic [7:0] plane_alpha);
    logic [29:0] result;
    for (int c = 0; c < 3; c++)
      result[10*c +: 10] = blend_component(source[10*c +: 10], below[10*c +: 10], source[31:30], plane_alpha);
    return result;
  endfunction

  // composition
  function automatic bit plane_covers(plane_set_t plane, int x, int y);
    if (!plane.enable) return 0;
    if (x < int'(plane.x) || x >= int'(plane.x) + int'(plane.width)) return 0;
    if (y < int'(plane.y) || y >= int'(plane.y) + int'(plane.height)) return 0;
    return 1;
  endfunction

  function automatic logic [39:0] plane_address(plane_set_t plane, int x, int y);
    logic [39:0] line_start;
    line_start = {plane.base[39:6], 6'h0} + 40'(y - int'(plane.y)) * 40'({plane.stride[15:6], 6'h0});
    return line_start + 40'(4 * (x - int'(plane.x)));
  endfunction

  function automatic logic [29:0] compose_pixel(frame_set_t set, int planes, int x, int y);
    logic [29:0] result;
    logic [31:0] source;
    result = '0;
    for (int k = 0; k < planes; k++) begin
      if (plane_covers(set.planes[k], x, y)) begin
        source = read_pixel(plane_address(set.planes[k], x, y));
        if (k == 0) result = source[29:0];
        else result = blend_pixel(source, result, set.planes[k].alpha);
      end
    end
    return result;
  endfunction

  // the left pixel of a pair sits in the low half
  function automatic logic [59:0] compose_pair(frame_set_t set, int planes, int pair, int line);
    return {compose_pixel(set, planes, 2 * pair + 1, line), compose_pixel(set, planes, 2 * pair, line)};
  endfunction

  // damaged band, with line numbers saturated at 4,095
  function automatic void damage_band(frame_set_t set, int vactive, output int first, output int last);
    int top;
    int bottom;
    first = 4095;
    last = 0;
    if (set.overflow || set.rect_count == 0) begin
      first = 0;
      last = vactive - 1;
      return;
    end
    for (int r = 0; r < int'(set.rect_count); r++) begin
      top = (set.rects[r].top > 4095) ? 4095 : int'(set.rects[r].top);
      bottom = (set.rects[r].bottom > 4095) ? 4095 : int'(set.rects[r].bottom);
      if (top < first) first = top;
      if (bottom > last) last = bottom;
    end

    // a band whose lowest top lies after its highest bottom shows the whole screen
    if (first > last) begin
      first = 0;
      last = vactive - 1;
      return;
    end
    if (first > vactive - 1) first = vactive - 1;
    if (last > vactive - 1) last = vactive - 1;
  endfunction

endpackage
