Genista-TEX interface
=====================

Genista-TEX samples RGBA8 textures for one shader core. A quad of four pixels
arrives on the shader request port, its texels are fetched through a 32-tile L1
texture cache that refills from the GPU L2, two filter lanes filter them, and a
tagged result of four colours leaves on the shader result port. Descriptors and
counters are reached over APB3 on a clock of their own.

This page gives what is visible at the ports and registers. Everything that a
testbench needs to predict a result, a register value or a handshake is stated
here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Function
     - Period
   * - ``clk``
     - core clock of the texture pipeline, cache, descriptors and counters; also
       the clock of the L2 side
     - 0.938 ns (1066 MHz)
   * - ``apb_pclk``
     - APB3 clock, asynchronous to ``clk``
     - 5.0 ns (200 MHz)
   * - ``rst_n``
     - core reset, active low
     - asynchronous assertion
   * - ``apb_presetn``
     - APB reset, active low
     - asynchronous assertion

Both resets are asserted asynchronously and released through a two-flop
synchronizer in their own clock domain, so the logic leaves reset on the second
rising edge of its clock after the pin rises. Every valid and ready output is
forced low by the asynchronously asserted synchronized reset, so no handshake
completes on the edge that applies reset.

``apb_pclk`` may stop between APB transfers, or stay stopped with
``apb_presetn`` low, while texture traffic runs. The core does not need it.

Ports
-----

All ports other than the clocks and resets are sampled or launched on the
rising edge of their clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``sc_req_valid``
     - in
     - 1
     - ``clk``
     - a quad request is offered
   * - ``sc_req_ready``
     - out
     - 1
     - ``clk``
     - the request queue takes the quad at this edge
   * - ``sc_req_data``
     - in
     - 192
     - ``clk``
     - quad request, see `Quad request`_
   * - ``sc_res_valid``
     - out
     - 1
     - ``clk``
     - a result is offered
   * - ``sc_res_ready``
     - in
     - 1
     - ``clk``
     - the shader core takes the result
   * - ``sc_res_data``
     - out
     - 136
     - ``clk``
     - quad result, see `Quad result`_
   * - ``l2_req_valid``
     - out
     - 1
     - ``clk``
     - a tile request is offered
   * - ``l2_req_ready``
     - in
     - 1
     - ``clk``
     - the L2 takes the tile request
   * - ``l2_req_data``
     - out
     - 40
     - ``clk``
     - tile request, see `Tile request and fill`_
   * - ``l2_fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``l2_fill_ready``
     - out
     - 1
     - ``clk``
     - the fill register takes the beat
   * - ``l2_fill_id``
     - in
     - 5
     - ``clk``
     - fill ID of the beat, as given in the tile request
   * - ``l2_fill_beat``
     - in
     - 2
     - ``clk``
     - which 4x4 quarter of the tile the beat carries
   * - ``l2_fill_data``
     - in
     - 512
     - ``clk``
     - sixteen RGBA8 texels
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid in the cycle with ``apb_pready`` high
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - transfer end and error
   * - ``scan_en``
     - in
     - 1
     - --
     - scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - --
     - 1 in scan modes; reset synchronizers pass the raw reset
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - --
     - eight scan chains; ``scan_out`` is 0 in the RTL and driven by the chains
       after scan insertion

Quad request
------------

A request is taken when ``sc_req_valid`` and ``sc_req_ready`` are both high at
a rising edge of ``clk``. The queue holds three requests. Fields, low bits
first:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 40p+19 : 40p
     - ``u[p]``
     - texel-space x of pixel p in unsigned 12.8 fixed point
   * - 40p+39 : 40p+20
     - ``v[p]``
     - texel-space y of pixel p in unsigned 12.8
   * - 162:160
     - ``slot``
     - descriptor slot 0 to 7
   * - 166:163
     - ``level``
     - mip level
   * - 174:167
     - ``lod_frac``
     - LOD fraction for trilinear filtering
   * - 176:175
     - ``filter``
     - 0 point, 1 bilinear, 2 trilinear, 3 handled as bilinear
   * - 184:177
     - ``tag``
     - returned with the result
   * - 191:185
     - reserved
     - ignored

Pixels 0 to 3 are top-left, top-right, bottom-left and bottom-right of the
quad, but the unit places no condition on their coordinates. The coordinates
are given in texels of the requested level.

Quad result
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 32p+31 : 32p
     - ``color[p]``
     - RGBA8 colour of pixel p, R in bits 7:0, G 15:8, B 23:16, A 31:24
   * - 135:128
     - ``tag``
     - the request's tag

Results leave in completion order, which need not be the order of the
requests. Tags are not checked for uniqueness: a shader core that reuses a tag
while a quad with that tag is in flight must match results by order of its own.
Once raised, ``sc_res_valid`` stays high and ``sc_res_data`` unchanged until
the result is taken or a core reset is applied.

Sampling
--------

Texel centres lie at half-integer coordinates.

* Point sampling returns texel (floor(u), floor(v)).
* Bilinear sampling takes the 2x2 footprint whose top-left texel is
  (x0, y0) = (floor(u - 0.5), floor(v - 0.5)), with weights fx and fy equal to
  the eight fraction bits of u - 0.5 and v - 0.5 (``u[7:0] ^ 8'h80``). For u
  below 0.5 the footprint starts at column -1, which is wrapped or clamped
  like any other column.
* A lerp of two 8-bit channel values is ``(a*(256 - f) + b*f + 128) >> 8``.
  Bilinear computes top = lerp(t00, t10, fx), bottom = lerp(t01, t11, fx) and
  lerp(top, bottom, fy), rounding after each lerp, per channel.
* Trilinear runs pass one as a bilinear sample at the requested level and pass
  two as a bilinear sample at the next level with both coordinates shifted
  right by one bit (the lost bit truncated), then returns
  lerp(pass one, pass two, ``lod_frac``) per channel.
* Levels are clamped to the last level L = max(width_log2, height_log2), whose
  size is 1x1. Pass one samples level min(level, L) and pass two level
  min(level + 1, L). The coordinates are not changed by the clamp.

Level l of a texture of 2^W x 2^H texels is max(1, 2^W >> l) texels wide and
max(1, 2^H >> l) high. A coordinate outside the level is wrapped per axis: with
repeat, x becomes x mod width (so -1 becomes width - 1); with clamp-to-edge,
x becomes min(max(x, 0), width - 1).

Texture layout in L2
--------------------

A texture is stored as tiles of 8x8 texels, 256 bytes each, at consecutive
tile addresses (the byte address divided by 256). Texel (x, y) of a tile is at
byte offset 4(8y + x). Within a level the tiles are in row-major order,
max(1, width/8) tiles to a row, and a level narrower or lower than 8 texels
still takes whole tiles. Level 0 starts at the descriptor's base tile address
and each level starts right after the last tile of the level before it. For a
texel (x, y) of level l after wrapping, the tile address is

``base + offset(l) + (y >> 3) * max(1, width_l / 8) + (x >> 3)``

where offset(l) is the number of tiles of levels 0 to l-1. The sum is taken
modulo 2^35.

Tile request and fill
---------------------

A tile request is taken when ``l2_req_valid`` and ``l2_req_ready`` are both
high. ``l2_req_data[34:0]`` is the tile address and ``l2_req_data[39:35]`` is
the fill ID. Once raised, ``l2_req_valid`` stays high and ``l2_req_data``
unchanged until the request is taken or a core reset is applied. A fill ID is
never reused until the four beats of its previous request have been taken.

The L2 returns each requested tile as four beats on the fill port, each a 4x4
quarter. ``l2_fill_beat[0]`` selects the right half (x 4 to 7) and
``l2_fill_beat[1]`` the lower half (y 4 to 7). Texel (x, y) of the quarter is at
``l2_fill_data[32(4y + x) + 31 : 32(4y + x)]``. Beats of different IDs may
interleave in any order and each ID gets exactly four beats, one of each
quarter, in any order. A beat is taken when ``l2_fill_valid`` and
``l2_fill_ready`` are both high; the fill register holds one beat and
``l2_fill_ready`` stays low while it is full. The L2 sends beats only for
requests that it has taken. A beat whose ID no tile awaits (no request queued,
offered or outstanding, as after a core reset), or whose quarter was already
written, is taken and dropped.

Registers
---------

Registers are 32 bits wide at word addresses. A transfer to any other address,
and a write to a read-only register, ends with ``apb_pslverr`` high, reads 0
and has no effect.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000 + 8n
     - ``DESCn_LO`` (n = 0 to 7)
     - RW
     - base tile address bits 31:0 of descriptor n
   * - 0x004 + 8n
     - ``DESCn_HI``
     - RW
     - bits 2:0 base tile address bits 34:32; bit 3 ``clamp_u``; bit 4
       ``clamp_v``; bits 11:8 ``width_log2``; bits 15:12 ``height_log2``;
       other bits read 0
   * - 0x040
     - ``CONTROL``
     - W
     - bit 0 written as 1 clears both counters; bit 1 written as 1
       invalidates every tile of the cache (release 1.1, see
       `Cache invalidate`_); other bits are ignored; reads 0
   * - 0x044
     - ``STATUS``
     - R
     - bit 0 ``busy``: a quad accepted and not yet returned, a tile request
       outstanding, or a fill beat held
   * - 0x048
     - ``HIT_COUNT``
     - R
     - tile look-ups that found the tile with all four beats written
   * - 0x04C
     - ``MISS_COUNT``
     - R
     - tile look-ups that did not
   * - 0x050
     - ``ID``
     - R
     - 0x5445_5801

``clamp_u`` and ``clamp_v`` select clamp-to-edge (1) or repeat (0) on x and
y. ``width_log2`` and ``height_log2`` give the level-0 size as a power of two
from 1 to 1024; a value above 10 is stored as 10.

A write of ``DESCn_LO`` is staged; descriptor n takes both words at once when
``DESCn_HI`` is written. The staged word is kept after the commit, so a later
``DESCn_HI`` write alone commits it again. A read of ``DESCn_LO`` returns the
low word in use, not the staged one. A quad samples the descriptor that was
in use when the quad was accepted, for all its passes and replays.

A window looks up each distinct tile that holds a texel it serves, that is a
texel of the pass inside the window and not served by an earlier window or
round. Replays are windows like any other, so a replay looks up only the
tiles of the texels still unserved, and a pass makes one to sixteen
look-ups.
Each look-up adds one to ``HIT_COUNT`` if the tile is present with all four
beats, and one to ``MISS_COUNT`` otherwise (newly allocated, still pending, or
no victim free). Both counters wrap at 2^32. A clear takes effect after any
increment of the same cycle. The hit rate is HIT_COUNT / (HIT_COUNT +
MISS_COUNT).

An APB transfer takes several ``apb_pclk`` cycles: the request crosses to the
core domain and the acknowledge crosses back through two-flop synchronizers,
and ``apb_pready`` stays low until then. A read returns the register as the
core domain saw it when it acted on the request.

Cache invalidate
----------------

Release 1.1 only. A ``CONTROL`` write with bit 1 set is acted on by the core
in one cycle, as every transfer is. The core refuses it if ``STATUS.busy``, as
a read acted on in that cycle would return it, is 1. That flag registers the
unit's busy state of the cycle before: a quad accepted and not returned, a
tile request outstanding or a fill beat held. A quad whose request handshake
completes at the end of cycle n, and whose result handshake completes at the
end of cycle m, makes the flag 1 from cycle n + 2 to cycle m + 1. A beat that no tile awaits is dropped as it
is taken and is never held, so it never makes the unit busy.

A refused write ends with ``apb_pslverr`` high and has no effect, so bit 0 of
the same write clears no counter either. An accepted write ends without error,
and the core drops every tile in the cycle after it acted on the write, long
before the APB transfer ends.

After an accepted write, the first look-up of each tile that was present
misses, allocates the tile and requests it again from the L2. No quad accepted
in the cycle in which the core acted on the write, or later, returns a texel
that was in the cache before the write. Later look-ups of a refetched tile
find it pending or present and count as usual. The invalidate itself changes
neither counter.

The core acts on the write at a cycle that no port shows, somewhere between
the APB setup phase and ``apb_pready``. A quad accepted during the transfer can
therefore meet the write either way, and the order is free: it may return
texels from before the write or refetched ones, and the write may be accepted
or refused. Every quad accepted after the end of an accepted write sees only
refetched tiles.

Bits 2 to 31 of ``CONTROL`` must be written as 0. Release 1.0 ignored bit 1,
so a write of 0xFFFF_FFFF that cleared the counters there also invalidates
here, and is refused as a whole while the unit is busy.

Software invalidates between a pass that renders into a texture and a pass
that samples it. It stops sending quads, takes every result, reads ``STATUS``
until ``busy`` is 0, and writes ``CONTROL`` with bit 1 set. A write that ends
with ``apb_pslverr`` was refused and is repeated, and so is a write abandoned
by an APB reset, since its effect is unknown. A repeated invalidate does no
harm. A core reset also drops every tile, and clears the descriptors as well.

Throughput and latency
----------------------

On hits, the unit takes one bilinear or point quad every two cycles when its
footprint fits one 3x3 window, and one trilinear quad every four cycles. The
footprint of a quad fits one window when its texels span at most three columns
and three rows before wrapping. A stream of hitting bilinear quads that need k
windows each takes at most k + 1 cycles a quad.

A hitting bilinear quad that meets no other quad in the unit returns within
18 cycles of its request handshake when the result port is not stalled. Every
accepted quad that no core reset drops returns once the L2 has answered its
tile requests and the result port takes results, but no bound in cycles is
given for it.

The number of quads waiting for fills is bounded by the texel register file,
not by the hit path.

Reset of one domain alone
-------------------------

Core reset (``rst_n``):

* every tag is invalidated and every quad in flight is dropped without a
  result; descriptors and both counters become 0, so software must program
  the descriptors again before it sends quads;
* ``sc_req_ready``, ``sc_res_valid``, ``l2_req_valid`` and ``l2_fill_ready``
  are low from the edge that applies reset until the logic has left it;
* the L2 side shares ``clk`` and ``rst_n``, so outstanding tile requests are
  abandoned by both sides;
* the core reset reaches the APB domain through a two-flop synchronizer and
  is held there for three more ``apb_pclk`` cycles, so the APB domain sees the
  core in reset until at most seven ``apb_pclk`` periods after the core logic
  has left reset. Until then a new APB transfer ends at once with
  ``apb_pslverr`` high and has no effect, and a transfer set up later is
  served normally;
* a transfer whose request had already crossed when the core reset came, or
  which the core sees while in reset or still up when its reset ends, is
  answered by the core with ``apb_pslverr`` high and no effect, with the usual
  latency. ``clk`` must keep running during a core reset;
* an APB write that a core reset interrupts therefore either takes effect
  completely and ends without error, or has no effect and ends with
  ``apb_pslverr``; it never does both, and never writes part of a descriptor;
* the staged low words of the descriptors are cleared as well, so a
  ``DESCn_HI`` write after a core reset with no new ``DESCn_LO`` write
  commits a base whose low word is 0.

APB reset (``apb_presetn``):

* only the APB side of the crossing is reset; descriptors, counters and the
  texture traffic are untouched;
* ``apb_pready`` and ``apb_pslverr`` are low while the APB domain is in reset;
* a transfer in progress is abandoned and gets no response. The core may
  still act on it once, because its request is launched towards the core
  domain at the setup edge: in one testbench run a reset 0.31 ns after the
  setup edge, before any ``clk`` edge, let the write take effect. Software
  treats the effect of an abandoned write as unknown and repeats it. The
  core never acts on a transfer whose setup edge comes after the reset.

The first transfer on any port in the first cycle after its reset ends is
served normally.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two quads, or two windows of one quad, on one tile
     - the first look-up allocates the tile and requests it once; later
       look-ups find it pending and wait for the same fill; the tile is not
       evicted while any quad waits for it
   * - a fill beat for a tile that a window is looking up in the same cycle
     - the look-up sees the tile as pending; the quad waits and replays after
       the last beat, so it never reads a partly written tile
   * - up to four misses in one window
     - each allocates its own victim in the same cycle. While any of the 32
       tags is empty a miss takes only an empty one. Once all are valid,
       successive misses take the 32 tags round-robin, whatever the
       quadrant or cycle of each miss, passing over tags that are pending,
       held or hit by this or the window before. So 32 distinct tiles since
       reset or an invalidate, or 32 new tiles after the older ones fall out
       of use, stay resident together
   * - no victim free (every tile that the miss may take is pending or held,
       or no empty one is among them while a tag is empty)
     - the look-up counts as a miss and allocates nothing; its texels are looked
       up again when the quad replays, and no new quad enters the merge stage
       until then
   * - descriptor rewritten while quads using its slot are in flight
     - those quads finish with the descriptor they were accepted with; quads
       accepted after the ``DESCn_HI`` write use the new one
   * - a quad whose tile is evicted and later needed again
     - it is requested again; results do not depend on the cache contents
   * - results of several quads ready at once
     - they leave in the order in which their filtering finished; the order
       among quads is otherwise free
   * - APB transfer while the core domain is in reset
     - ends at once with ``apb_pslverr``, no effect
   * - invalidate (``CONTROL`` bit 1) with the unit idle
     - every tile is dropped; the next look-up of any tile misses, allocates
       and requests it from the L2
   * - invalidate with quads in flight
     - refused: ``apb_pslverr``, no effect; the quads finish with the tiles
       as they are
   * - invalidate with a tile pending for a fill, or held by a waiting quad
     - refused, because ``STATUS.busy`` is 1; the fill and the waiting quad
       go on as if no write had been made
   * - quad accepted in the cycle in which the core acts on the invalidate
     - the write is accepted if the unit was idle in the cycle before, and the
       quad looks its tiles up after they were dropped, so it misses on them
   * - look-up, allocation or fill beat for a requested tile in the cycle in
       which the core acts on the invalidate
     - each implies ``STATUS.busy`` in the cycle before, so the write is
       refused and the look-up, allocation or beat is served as usual
   * - fill beat whose ID no tile awaits in that cycle
     - taken and dropped, as at any time, without filling the fill register;
       it does not make the unit busy, so the write is judged as if it had
       not come
   * - quad accepted, or result taken, while an invalidate write is in
       flight on APB
     - the order is free, as under `Cache invalidate`_; after an accepted
       write ends, every new quad sees only refetched tiles
   * - bits 0 and 1 in one ``CONTROL`` write
     - accepted: both counters are cleared and every tile is dropped;
       refused: neither happens
   * - core reset during an invalidate write
     - as for any write under `Reset of one domain alone`_; the reset drops
       every tile in any case, and the write either took effect and ends
       without error or ends with ``apb_pslverr``
   * - APB reset during an invalidate write
     - the transfer is abandoned, and whether the tiles were dropped is not
       known to software, which repeats the write. A reset that falls after
       the setup edge can still let the core act on the write, as under
       `Reset of one domain alone`_; both outcomes leave the unit consistent
   * - invalidate in the first cycle after a core reset ends
     - while the APB side still sees the core in reset the write ends at
       once with ``apb_pslverr`` and no effect, as every transfer does; the
       reset has dropped every tile in any case. Once the core is seen out of
       reset the write is judged by ``STATUS.busy`` like any other
   * - invalidate in the first cycle after an APB reset ends
     - served normally and judged by ``STATUS.busy``
   * - core reset during an APB transfer
     - as under `Reset of one domain alone`_
