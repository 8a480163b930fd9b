`timescale 1ns/1ps

package tex_tb_pkg;

  localparam logic [34:0] TILE_MASK = '1;

  localparam int FILTER_POINT     = 0;
  localparam int FILTER_BILINEAR  = 1;
  localparam int FILTER_TRILINEAR = 2;

  localparam logic [11:0] ADDR_CONTROL    = 12'h040;
  localparam logic [11:0] ADDR_STATUS     = 12'h044;
  localparam logic [11:0] ADDR_HIT_COUNT  = 12'h048;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h04C;
  localparam logic [11:0] ADDR_ID         = 12'h050;
  localparam logic [31:0] ID_VALUE        = 32'h5445_5801;

  typedef struct {
    logic [34:0] base;
    bit          clamp_u;
    bit          clamp_v;
    int          width_log2;
    int          height_log2;
  } descriptor_t;

  typedef struct {
    logic [19:0] u[4];
    logic [19:0] v[4];
    int          slot;
    int          level;
    int          lod_frac;
    int          filter;
    logic [7:0]  tag;
  } request_t;

  typedef struct {
    int          width_log2;
    int          height_log2;
    int          row_tiles_log2;
    logic [34:0] base;
    bit          clamp_u;
    bit          clamp_v;
  } level_t;

  // request and result packing

  function automatic logic [191:0] pack_request(request_t request);
    logic [191:0] word = '0;
    for (int p = 0; p < 4; p++) begin
      word[40*p +: 20]      = request.u[p];
      word[40*p + 20 +: 20] = request.v[p];
    end
    word[162:160] = 3'(request.slot);
    word[166:163] = 4'(request.level);
    word[174:167] = 8'(request.lod_frac);
    word[176:175] = 2'(request.filter);
    word[184:177] = request.tag;
    return word;
  endfunction

  function automatic request_t unpack_request(logic [191:0] word);
    request_t request;
    for (int p = 0; p < 4; p++) begin
      request.u[p] = word[40*p +: 20];
      request.v[p] = word[40*p + 20 +: 20];
    end
    request.slot     = int'(word[162:160]);
    request.level    = int'(word[166:163]);
    request.lod_frac = int'(word[174:167]);
    request.filter   = int'(word[176:175]);
    request.tag      = word[184:177];
    return request;
  endfunction

  function automatic descriptor_t descriptor_from_registers(logic [31:0] low, logic [31:0] high);
    descriptor_t desc;
    desc.base        = {high[2:0], low};
    desc.clamp_u     = high[3];
    desc.clamp_v     = high[4];
    desc.width_log2  = high[11:8] > 10 ? 10 : int'(high[11:8]);
    desc.height_log2 = high[15:12] > 10 ? 10 : int'(high[15:12]);
    return desc;
  endfunction

  function automatic logic [31:0] descriptor_high(descriptor_t desc);
    return {16'h0, 4'(desc.height_log2), 4'(desc.width_log2), 3'b000, desc.clamp_v, desc.clamp_u, desc.base[34:32]};
  endfunction

  function automatic descriptor_t make_descriptor(logic [34:0] base, bit clamp_u, bit clamp_v,
                                                  int width_log2, int height_log2);
    descriptor_t desc;
    desc.base        = base;
    desc.clamp_u     = clamp_u;
    desc.clamp_v     = clamp_v;
    desc.width_log2  = width_log2;
    desc.height_log2 = height_log2;
    return desc;
  endfunction

  // texel contents

  function automatic logic [31:0] texel_value(logic [31:0] seed, logic [34:0] tile, int index);
    logic [31:0] high;
    logic [31:0] h;
    logic [2:0]  x;
    logic [2:0]  y;

    // seed 0 gives a texture that can be followed by hand
    if (seed == 0) begin
      x = 3'(index);
      y = 3'(index >> 3);
      return {8'hFF, tile[7:0], {y, 5'b0}, {x, 5'b0}};
    end

    high = {21'b0, tile[34:32], 2'b00, 6'(index)};
    h = seed ^ (tile[31:0] * 32'h9E37_79B1);
    h = h ^ (high * 32'h85EB_CA77);
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic logic [511:0] fill_beat(logic [31:0] seed, logic [34:0] tile, logic [1:0] beat);
    logic [511:0] data;
    int tile_x;
    int tile_y;
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 4; x++) begin
        tile_x = x + 4 * int'(beat[0]);
        tile_y = y + 4 * int'(beat[1]);
        data[32*(4*y + x) +: 32] = texel_value(seed, tile, 8*tile_y + tile_x);
      end
    end
    return data;
  endfunction

  // filtering

  function automatic logic [7:0] lerp_channel(logic [7:0] a, logic [7:0] b, logic [7:0] f);
    int sum = int'(a) * (256 - int'(f)) + int'(b) * int'(f) + 128;
    return 8'(sum >> 8);
  endfunction

  function automatic logic [31:0] lerp(logic [31:0] a, logic [31:0] b, logic [7:0] f);
    logic [31:0] out;
    for (int c = 0; c < 4; c++) begin
      out[8*c +: 8] = lerp_channel(a[8*c +: 8], b[8*c +: 8], f);
    end
    return out;
  endfunction

  // addressing

  function automatic int max_int(int a, int b);
    return a > b ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int level_tiles(int width_log2, int height_log2);
    return (1 << max_int(0, width_log2 - 3)) * (1 << max_int(0, height_log2 - 3));
  endfunction

  function automatic level_t level_geometry(descriptor_t desc, int level);
    level_t geometry;
    int last = max_int(desc.width_log2, desc.height_log2);
    logic [34:0] base = desc.base;

    level = min_int(level, last);
    for (int finer = 0; finer < level; finer++) begin
      base = base + 35'(level_tiles(max_int(0, desc.width_log2 - finer), max_int(0, desc.height_log2 - finer)));
    end
    geometry.width_log2     = max_int(0, desc.width_log2 - level);
    geometry.height_log2    = max_int(0, desc.height_log2 - level);
    geometry.row_tiles_log2 = max_int(0, geometry.width_log2 - 3);
    geometry.base           = base;
    geometry.clamp_u        = desc.clamp_u;
    geometry.clamp_v        = desc.clamp_v;
    return geometry;
  endfunction

  function automatic int wrap(int x, int size_log2, bit clamp);
    int size = 1 << size_log2;
    if (clamp) begin
      return min_int(max_int(x, 0), size - 1);
    end
    return x & (size - 1);
  endfunction

  function automatic void texel_address(level_t geometry, int x, int y, output logic [34:0] tile, output int index);
    int wx = wrap(x, geometry.width_log2, geometry.clamp_u);
    int wy = wrap(y, geometry.height_log2, geometry.clamp_v);
    tile = geometry.base + (35'(wy >> 3) << geometry.row_tiles_log2) + 35'(wx >> 3);
    index = 8 * (wy & 7) + (wx & 7);
  endfunction

  // unwrapped footprint corner and fractions of one pixel
  function automatic void footprint(logic [19:0] u, logic [19:0] v, bit bilinear,
                                    output int x0, output int y0, output logic [7:0] fx, output logic [7:0] fy);
    int su;
    int sv;
    if (!bilinear) begin
      x0 = int'(u[19:8]);
      y0 = int'(v[19:8]);
      fx = 8'h00;
      fy = 8'h00;
      return;
    end
    su = int'(u) - 128;
    sv = int'(v) - 128;
    x0 = su >>> 8;
    y0 = sv >>> 8;
    fx = 8'(su);
    fy = 8'(sv);
  endfunction

  // sampling

  function automatic logic [31:0] sample_pixel(logic [31:0] seed, level_t geometry, logic [19:0] u, logic [19:0] v,
                                               bit bilinear);
    logic [31:0] texels[4];
    logic [34:0] tile;
    int index;
    int x0;
    int y0;
    logic [7:0] fx;
    logic [7:0] fy;

    footprint(u, v, bilinear, x0, y0, fx, fy);
    for (int k = 0; k < 4; k++) begin
      texel_address(geometry, x0 + (k & 1), y0 + (k >> 1), tile, index);
      texels[k] = texel_value(seed, tile, index);
    end
    if (!bilinear) begin
      return texels[0];
    end
    return lerp(lerp(texels[0], texels[1], fx), lerp(texels[2], texels[3], fx), fy);
  endfunction

  function automatic logic [127:0] sample_quad(logic [31:0] seed, descriptor_t desc, request_t request);
    logic [127:0] colors;
    int last = max_int(desc.width_log2, desc.height_log2);
    level_t first = level_geometry(desc, min_int(request.level, last));
    level_t second = level_geometry(desc, min_int(request.level + 1, last));
    logic [31:0] near;
    logic [31:0] far;

    for (int p = 0; p < 4; p++) begin
      if (request.filter == FILTER_TRILINEAR) begin
        near = sample_pixel(seed, first, request.u[p], request.v[p], 1'b1);
        far = sample_pixel(seed, second, request.u[p] >> 1, request.v[p] >> 1, 1'b1);
        colors[32*p +: 32] = lerp(near, far, 8'(request.lod_frac));
      end else begin
        colors[32*p +: 32] = sample_pixel(seed, first, request.u[p], request.v[p], request.filter != FILTER_POINT);
      end
    end
    return colors;
  endfunction

  // distinct tiles that a quad reads
  function automatic void quad_tiles(descriptor_t desc, request_t request, ref logic [34:0] tiles[$]);
    int last = max_int(desc.width_log2, desc.height_log2);
    level_t geometry;
    logic [19:0] u;
    logic [19:0] v;
    logic [34:0] tile;
    int index;
    int x0;
    int y0;
    logic [7:0] fx;
    logic [7:0] fy;
    bit bilinear;
    int passes = request.filter == FILTER_TRILINEAR ? 2 : 1;

    tiles.delete();
    for (int pass = 0; pass < passes; pass++) begin
      geometry = level_geometry(desc, min_int(request.level + pass, last));
      bilinear = request.filter != FILTER_POINT;
      for (int p = 0; p < 4; p++) begin
        u = request.u[p] >> pass;
        v = request.v[p] >> pass;
        footprint(u, v, bilinear, x0, y0, fx, fy);
        for (int k = 0; k < (bilinear ? 4 : 1); k++) begin
          texel_address(geometry, x0 + (k & 1), y0 + (k >> 1), tile, index);
          if (!(tile inside {tiles})) begin
            tiles.push_back(tile);
          end
        end
      end
    end
  endfunction

  function automatic logic [19:0] to_fixed(real value);
    return 20'($rtoi(value * 256.0 + 0.5));
  endfunction

  // xorshift draw from low to high, which repeats in every simulator
  function automatic int draw_next(ref logic [31:0] state, input int high, input int low = 0);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return low + int'(state % 32'(high - low + 1));
  endfunction

endpackage
