Saaremaa-RAST interface
=======================

Saaremaa-RAST takes a 1080i 4:2:2 YCbCr stream on ``clk_vid``, draws it as a
luma waveform or a Cb/Cr vectorscope into an 8-bit raster of 256 columns by
256 levels, and serves that raster to the display controller on ``clk_core``.
It is configured over AHB-Lite on ``clk_fab``. The three clocks are
asynchronous. This note gives what is seen at the ports and registers of both
levels (``rast_top`` and ``rast_partition``), including every case where two
requests meet on one address or resource.

The frozen build and the late-kit (ECO) build share this interface. A metal
ECO build, which the current release does not contain, would add
``CTRL.hold`` to stop drawing and decay so that the raster stands still
(section Hold). In the released builds ``CTRL[7]`` is reserved and reads 0.

All ports are sampled and driven on the rising edge of their clock. Resets are
active low and asserted asynchronously.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock (103 MHz) and its reset
   * - ``clk_vid``, ``rst_vid_n``
     - in
     -
     - video clock (74.25 MHz) and its reset
   * - ``clk_fab``, ``rst_fab_n``
     - in
     -
     - fabric clock (50 MHz) and its reset
   * - ``vid_valid``
     - in
     - ``clk_vid``
     - a sample is present
   * - ``vid_y[9:0]``, ``vid_c[9:0]``
     - in
     - ``clk_vid``
     - luma, and chroma (Cb on even samples, Cr on odd samples)
   * - ``vid_line_start``
     - in
     - ``clk_vid``
     - first active sample of a line
   * - ``vid_field_start``
     - in
     - ``clk_vid``
     - first active sample of a field (always with ``vid_line_start``)
   * - ``vid_field``
     - in
     - ``clk_vid``
     - field parity, read with ``vid_field_start``
   * - ``disp_req``, ``disp_addr[13:0]``
     - in
     - ``clk_core``
     - readout request and word address ``{L[7:0], C[7:2]}``
   * - ``disp_ready``
     - out
     - ``clk_core``
     - requests are accepted
   * - ``disp_valid``, ``disp_data[31:0]``
     - out
     - ``clk_core``
     - readout word, 0 when not valid
   * - ``ahb_hsel`` ... ``ahb_hresp``
     - in/out
     - ``clk_fab``
     - AHB-Lite slave (``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hrdata[31:0]``, ``hresp``)
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in/out
     -
     - scan chains (see Test)

Raster
------

A level ``L[7:0]`` (0 at the bottom) and a column ``C[7:0]`` (0 at the left)
address one 8-bit pixel. The partition is ``L[1:0]``, the macro inside it
``L[3:2]``, the macro word ``{L[7:4], C[7:2]}`` and the byte lane ``C[1:0]``
(lane n in bits 8n+7 to 8n). A readout word therefore holds four adjacent
columns of one level. Every hit adds 1 to a pixel, and pixels saturate at 255.

Video input and the input FIFO
------------------------------

Samples are counted from 0 at each ``vid_line_start``. Samples 2j and 2j+1
form pair j, and the write side writes one FIFO word for each pair when its
second sample arrives. A line start that arrives with a half pair discards
that half pair without counting it. Samples before the first line start that
the write side accepts are discarded and not counted.

FIFO word format:

.. list-table::
   :header-rows: 1

   * - bits
     - waveform (format 0)
     - vectorscope (format 1)
   * - 9:0
     - Y of sample 2j+1
     - Cr (from sample 2j+1)
   * - 19:10
     - Y of sample 2j
     - Cb (from sample 2j)
   * - 20
     - line start
     - line start
   * - 21
     - field start
     - field start
   * - 22
     - field parity
     - field parity
   * - 23
     - format
     - format
   * - 31:24
     - 0
     - 0

The write side takes ``CTRL.enable`` at each line start and ``CTRL.mode`` at
each field start, so a line is either written whole or not at all and a field
never mixes formats. After a reset of either side, writing starts at the next
line start, with the mode in force then. While ``CTRL.enable`` is 0 samples
are discarded and not counted.

The FIFO holds 1024 words (2,048 samples). The read side presents the oldest
word first-word-fall-through, as described in "FPGA FIFOs: Different features
and variants", section "FWFT FIFOs": a word is visible at the output stage
without a read request, and the consumer takes it when it is ready.

Overflow
~~~~~~~~

Video cannot stall. When a pair completes while the FIFO is full (as the write
side sees it, through the synchronized read pointer), that pair and every
later sample of the same line are dropped. Each dropped sample is counted in
``OVERFLOW_COUNT`` (two for the pair that found the FIFO full, one for each
later valid sample of the line). At the next line start writing resumes if the
FIFO has room, else that line is dropped whole. A field start that falls among
dropped samples is carried into the next word written, which is a line start:
that word carries field start 1 and the parity of the last dropped field
start, so no decay is skipped. A line therefore either arrives whole or ends
early, and columns and the Cb/Cr pairing never shift.

Further rules of the write side:

- whether there is room at a line start is judged when its first pair
  completes, by the same rule as any other pair;
- a trailing single sample of a dropped line is counted, and a half pair at
  the end of a written line is discarded and not counted;
- when a carried field start meets a line with a field start of its own, the
  line's own flag and parity are written;
- ``CTRL.mode`` is still taken at the field start of a line that is dropped
  or not written because ``CTRL.enable`` is 0;
- a field start on a line that is not written because ``CTRL.enable`` is 0 is
  not carried.

Mapping
-------

The read side counts words from each line start word (pair index j = 0 at the
word with line start 1). The mapper takes the scale and offset registers at
each line start word, so a line is mapped with one setting. Shifts are
arithmetic (floor) and results are clamped to 0 to 255.

Waveform (format 0), two points per word, for samples i = 2j and i = 2j+1::

    column = min(255, (i * H_SCALE) >> 12)
    level  = clamp(((Y - Y_OFFSET) * Y_GAIN) >> 10, 0, 255)

Vectorscope (format 1), one point per word::

    column = clamp(128 + (((Cb - 512) * CB_GAIN) >> 10), 0, 255)
    level  = clamp(128 + (((Cr - 512) * CR_GAIN) >> 10), 0, 255)

Here ``Y - Y_OFFSET`` and ``Cb - 512`` are signed, and the gains are unsigned.

Hold
~~~~

In the metal ECO build the mapper also takes ``CTRL.hold`` at each line start
word, and that value decides for the whole line. The words of a held line are
read from the FIFO as usual, but none enters the mapper's pipeline, so the
line issues no chunk and adds nothing to the raster or to ``CHUNK_COUNT``. A
line whose start word was read before a write of hold reached the core is
finished as it began, including its words still in the FIFO. A write therefore
takes effect at the first line start word that the mapper reads after the
write has reached the core, which can be later than the next line start at
the video pins by the FIFO's delay. The write side does not see hold: held
lines are written, dropped on overflow and counted exactly as other lines.

Once the words ahead of them have entered the mapper, held words leave the
FIFO at one word a cycle, faster than video brings them, so a held line never
fills the FIFO by itself. Nothing is joined across a held line, because the
next word that enters the mapper is a line start.

After a core reset the core has no configuration word until the next one
arrives, and the same is true from the time the core sees the fabric side in
reset until the reset values arrive. A line whose start word is read in that
time counts as held, whatever hold is, so no line is drawn with the reset
value of hold. With hold at 0 this is the one difference from the other
builds, which draw such a line with the reset configuration.

Hold changes neither the idle conditions nor the closing bounds of the clock
gates (Saaremaa-RAST plan, section "When a gate must be closed"). With no
drawn line ahead of them, the words of a held line have left the FIFO and its
output stage within the 16 ``clk_vid`` cycles after the last sample that the
conditions already allow, so the bounds hold. Note that the stream gate's
condition counts chunks and not words. Held words queued behind a drawn line
whose chunks are late (after a stall, or behind the backlog of a busy
vectorscope line) still drain after that line's last chunk, at one word a
cycle. For that many edges the stream gate, and through the ``FIFO_LEVEL``
snapshot the crossing and fabric gates, can stay open past their bounds.

Spans and chunks
----------------

The interpolator joins each point to the previous point of the same line. The
first point of a line draws the single pixel ``(c, l, l)``.

Waveform: point n draws the span ``(c_n, min(l_{n-1}, l_n), max(l_{n-1}, l_n))``
in its own column.

Vectorscope: with ``d = |c_n - c_{n-1}|``, a point with ``d = 0`` draws the span
``(c_n, min(l_{n-1}, l_n), max(l_{n-1}, l_n))``. Otherwise the segment draws
one span in each of the d columns ``c_{n-1} + s*k`` (k = 1 to d, s the sign of
``c_n - c_{n-1}``). With ``t`` the sign of ``l_n - l_{n-1}``::

    R(d)  = (131072 + d) // (2 * d)          reciprocal, rounded
    M     = |l_n - l_{n-1}| * R(d)
    y_0   = l_{n-1}
    y_k   = l_{n-1} + t * ((k * M + 32768) >> 16)     for 0 < k < d
    y_d   = l_n
    span k = (c_{n-1} + s*k, min(y_{k-1}, y_k), max(y_{k-1}, y_k))

Every span ``(c, lo, hi)`` is issued as chunks ``(c, lo + 16m, min(hi, lo +
16m + 15))`` for m = 0, 1 and so on, one chunk per cycle, in point order and
in ascending m. A chunk adds 1 to every pixel ``(c, L)`` with lo <= L <= hi.
Issue stops while a partition flags almost-full, and during the clear that
follows a core reset.

Decay, clear and the frame timer
--------------------------------

A frame start is a FIFO word with field start 1 and field parity 0, counted
when the stream reads it. Sweeps are requested as follows:

- a decay, at each frame start while ``CTRL.decay_enable`` is 1;
- a decay, when ``CTRL.decay_enable`` and ``CTRL.timer_enable`` are 1 and
  ``TIMER_PERIOD`` core cycles have passed since the last frame start or timer
  request, whichever is later (a period of 0 never fires);
- a clear, on a write of 1 to ``COMMAND.clear_raster``;
- a clear, automatically at the end of every core reset.

In the metal ECO build no decay is requested while ``CTRL.hold`` is 1 in the
core. For sweeps, hold acts at once and not at a line start. From the cycle in
which the write reaches the core, frame starts and the frame timer request
nothing, and a decay that is pending then is dropped, so none is left to start
when hold is cleared. A sweep that has started finishes. Clears are not
affected: a ``COMMAND.clear_raster`` and the clear after a core reset run while
held.

The frame timer goes on counting while held. Frame starts of held lines
restart it as any frame start does, and when it expires it starts a new
period as if it had requested a decay. After a release it therefore requests
its next decay at the time it would have without hold. When a write of hold
reaches the core within a cycle of a frame start word being read, the line and
its decay request may see different values, so that line may be drawn without
its decay or held with it.

The sequencer holds at most one pending clear and one pending decay. A request
of a kind that is already pending merges with it. When no sweep is running it
starts the pending clear first, then the pending decay. A sweep counts as
running from its start until every partition has raised and then dropped
``sweep_busy``, so a request that arrives during a sweep waits and is never
lost, except a decay dropped by hold. The decay shift is taken from
``CTRL.decay_shift`` when the sweep starts (0 acts as 1).

A sweep takes the read port of a macro after at most three read-modify-writes
have passed it, so it ends within 4,100 core cycles of its start, plus one
cycle for every readout of the busiest macro in that time. With no hits
waiting it takes about 1,030 cycles.

A decay sweep replaces each pixel v with ``v - ((v + 2^shift - 1) >> shift)``
(shift 1 to 7). From 255 a pixel reaches 0 after 8 sweeps at shift 1 and after
191 sweeps at shift 7. A clear sweep sets every pixel to 0.

Drawing goes on during a sweep. A hit that is still waiting in a coalescing
buffer when the sweep passes its word is added after the decay, and a hit
already written is decayed with its word. Which hits of the stream fall on
either side is free. After a core reset the raster is erased by the automatic
clear, and while it runs ``disp_ready`` is low and no chunk is issued.

Readout
-------

A request is accepted at rising edge n when ``disp_req`` and ``disp_ready``
are both high in the cycle before it. ``disp_valid`` and ``disp_data`` are
driven from flip-flops that load at edge n+7, so the display controller
samples the word at edge n+8. The latency is therefore exactly 8 cycles, and a
request can be accepted at every edge. ``disp_data`` is 0 while ``disp_valid``
is 0. A request while ``disp_ready`` is low is ignored and returns nothing.
A request whose word has not been driven when ``rst_core_n`` is asserted is
not answered.

``CTRL.hold`` has no effect on readout.

``disp_ready`` is low while ``rst_core_n`` is asserted and until the clear
that follows the core reset has ended (at most 2,500 core cycles after the
reset is released), and high otherwise.

A readout returns the word as stored in the macro at the edge its partition
reads it:

- hits still waiting in a coalescing buffer or in the read-modify-write
  pipeline are not included, so the order between a readout and hits not yet
  written is free;
- a write to the same word at the same edge is included (the write data is
  returned);
- during a sweep the word is returned decayed or cleared if the sweep has
  passed it, else as before.

Once the stream is idle, every hit it issued is written within 64 core
cycles, unless readout or a sweep holds the macro.

A readout takes the read port of its macro ahead of every read-modify-write
and sweep step. While one macro is read in every cycle, hits for that macro
wait, its coalescing buffer fills and the stream stops through almost-full.
The display controller reads a row of 64 words of one level at a time, which
holds one macro for at most 64 cycles.

AHB-Lite registers
------------------

The slave samples an address phase at a rising edge of ``clk_fab`` when
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ;
IDLE and BUSY are ignored). It has no wait states: ``ahb_hreadyout`` is always
1 and ``ahb_hresp`` always 0 (OKAY). A write takes ``ahb_hwdata`` in its data
phase and the register holds the new value from the edge that ends that data
phase, so a read in the next transfer returns it. Writes with ``ahb_hsize``
other than 2 (word) are ignored. Reads return the whole word for any size.
``ahb_haddr[1:0]`` is ignored. Unmapped addresses read 0 and ignore writes.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0030
     - [0] enable, [1] mode (0 waveform, 1 vectorscope), [2] decay_enable,
       [3] timer_enable, [6:4] decay_shift, [7] hold (metal ECO build only,
       reserved in the frozen and late-kit builds)
   * - 0x004
     - ``H_SCALE``
     - RW
     - 546
     - [11:0] column scale in 1/4096 per sample
   * - 0x008
     - ``LUMA``
     - RW
     - 0x012A_0040
     - [9:0] Y_OFFSET (64), [27:16] Y_GAIN in 1/1024 (298)
   * - 0x00C
     - ``CHROMA``
     - RW
     - 0x0122_0122
     - [11:0] CB_GAIN in 1/1024 (290), [27:16] CR_GAIN in 1/1024 (290)
   * - 0x010
     - ``TIMER_PERIOD``
     - RW
     - 3,500,000
     - [23:0] frame timer period in core cycles
   * - 0x014
     - ``COMMAND``
     - W, reads 0
     - 0
     - [0] clear_raster, [1] clear_counters (write 1)
   * - 0x018
     - ``STATUS``
     - RO
     -
     - [0] sweep_active (running or pending), [1] stream_idle, [2] core_ready
       (as ``disp_ready``)
   * - 0x01C
     - ``OVERFLOW_COUNT``
     - RO
     - 0
     - samples dropped on a full FIFO
   * - 0x020
     - ``CHUNK_COUNT``
     - RO
     - 0
     - chunks issued to the partitions
   * - 0x024
     - ``WAIT_CYCLES``
     - RO
     - 0
     - core cycles in which a chunk was ready but not issued
   * - 0x028
     - ``STALL_CYCLES``
     - RO
     - 0
     - core cycles in which a chunk was ready and a partition's almost-full
       held it
   * - 0x02C
     - ``FIFO_LEVEL``
     - RO
     - 0
     - [10:0] words stored, [26:16] high-water mark since the last clear
   * - 0x030
     - ``ID``
     - RO
     - 0x5241_5354
     - block identifier

``STATUS.stream_idle`` is 1 when the FIFO is empty (as the read side sees
it) and the output stage, mapper and interpolator hold no word, point or
chunk. ``STATUS`` bits are synchronized one by one, so they are not coherent
with each other. A change in the core reaches ``STATUS`` within four
``clk_fab`` cycles.

While a domain is in reset, ``STATUS`` reads as follows:

.. list-table::
   :header-rows: 1

   * - reset
     - ``STATUS``
   * - ``rst_core_n``
     - 0x1. The clear that follows the reset counts as pending from the
       reset's start, so ``sweep_active`` reads 1. The core reports no idle
       stream and no readiness, so that software never takes a core in
       reset for an idle one
   * - ``rst_vid_n`` alone
     - as in normal operation. The read side flushes, so ``stream_idle``
       reads 1 from 16 ``clk_fab`` cycles after ``rst_vid_n`` falls until
       video returns
   * - ``rst_fab_n``
     - 0, as every read while the slave is in reset. A read in the first four
       ``clk_fab`` cycles after the release may still return 0

When the core leaves reset the automatic clear is still pending, so with no
video ``STATUS`` reads 0x3 (``sweep_active`` and ``stream_idle``) until the clear
ends and 0x6 after it. ``core_ready`` stays 0 throughout, and a read in the
first four ``clk_fab`` cycles may still return 0 in the other two bits.

The counters are 32 bits wide and saturate. ``OVERFLOW_COUNT`` counts on
``clk_vid``, the others on ``clk_core``. ``COMMAND.clear_counters`` clears all
four and the high-water mark. Each counter domain sends its values to
``clk_fab`` as a snapshot behind a handshake. A snapshot is sent whenever the
values differ from the last one sent, and once after either side leaves
reset. A read while a counter counts returns the latest snapshot, with every
bit taken in one cycle, and no older than 64 ``clk_fab`` cycles. While the
domain of a counter is in reset, its snapshot reads 0.

While hold is 1 the counters and ``STATUS`` keep the definitions above, and no
bit shows hold. ``OVERFLOW_COUNT`` and ``FIFO_LEVEL`` count held lines as any
others. ``CHUNK_COUNT``, ``WAIT_CYCLES`` and ``STALL_CYCLES`` get nothing from a
held line, since it has no chunk. ``STATUS.sweep_active`` falls when the
running sweep ends, because a pending decay is dropped, and
``STATUS.stream_idle`` reads 0 while words of a held line are in the FIFO or its
output stage.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

A ``COMMAND`` write reaches the core (and, for clear_counters, the video
domain) within 64 ``clk_fab`` cycles, by the same transfers as the
configuration. A ``COMMAND`` written less than 64 ``clk_fab`` cycles before
``rst_fab_n`` is asserted may be lost.

``CTRL``, ``H_SCALE``, ``LUMA``, ``CHROMA`` and ``TIMER_PERIOD`` are sent to
``clk_core`` (and ``CTRL.enable`` and ``CTRL.mode`` also to ``clk_vid``) by
toggle handshakes with held data. A word is sent whenever it differs from the
last word sent, while a ``COMMAND`` bit is pending, and once after either side
leaves reset. A write reaches both domains within 64 ``clk_fab`` cycles.
Where the new value takes effect:

.. list-table::
   :header-rows: 1

   * - field
     - takes effect
   * - ``CTRL.enable``
     - at the next line start on the write side
   * - ``CTRL.mode``
     - at the next field start on the write side (the read side follows the format bit)
   * - ``H_SCALE``, ``LUMA``, ``CHROMA``
     - at the next line start word read by the mapper
   * - ``CTRL.decay_shift``
     - at the next sweep start
   * - ``CTRL.decay_enable``, ``CTRL.timer_enable``, ``TIMER_PERIOD``
     - at once; the timer compares its count with the new period
   * - ``CTRL.hold``
     - for drawing, at the next line start word read by the mapper; for sweep
       requests, at once

A write in mid-line or mid-field therefore never changes the mapping, hold or
the format inside a line or field.

Resets
------

Each reset is synchronized in its own domain (release after two edges of its
clock) and each partition resynchronizes ``rst_core_n`` itself. In
``test_mode`` the synchronizers are bypassed. Each reset must be held low for
at least 200 ns, which is four ``clk_fab`` cycles through a two-stage
synchronizer with margin, and longer than any clock needs to see the far side
of a crossing go into reset. Every clock must run at its rated frequency while
any reset is low. At other times ``clk_vid`` may stop, as on a dead input, and
transfers to the video domain then wait until it runs again.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_core_n``
     - Core logic of the top and the partitions is reset. Both sides of the
       input FIFO are flushed: the write side drops the line in progress
       (not counted) and restarts at the first line start after the core is
       back. Chunk counters and the high-water mark return to 0. The core's
       configuration returns to its reset values until the next transfer
       arrives. Pending sweeps are lost, and a ``COMMAND.clear_raster`` that
       has not started its sweep when the reset is asserted, or that is
       written while the core is in reset, is discarded. The automatic clear
       erases the raster, and ``disp_ready`` is low until that clear ends. AHB
       access goes on.
   * - ``rst_vid_n``
     - The write side is reset and ``OVERFLOW_COUNT`` returns to 0. The read
       side flushes the FIFO and discards every word and point not yet
       drawn. Chunks already issued are completed and the raster is kept.
       Writing restarts at the first line start after the reset, once the
       configuration has arrived.
   * - ``rst_fab_n``
     - The registers return to their reset values, and these are sent to the
       core and video domains, so drawing stops at the next line start
       (``CTRL.enable`` is 0). No line that starts after the video side sees
       the fabric side in reset (a few ``clk_vid`` cycles) is written.
       Counter snapshots read 0 until the next transfer. Counters in the
       other domains are not reset.

In the metal ECO build each reset alone does the following with hold:

.. list-table::
   :header-rows: 1

   * - reset alone
     - hold
   * - ``rst_core_n``
     - The core's copy of hold is 0 until the configuration word arrives
       again, and every line whose start word is read before then counts as
       held (section Hold). With hold at 1 the raster therefore stays zero
       after the automatic clear. No decay is requested in that time either,
       because ``CTRL.decay_enable`` is 0 among the core's reset values.
   * - ``rst_vid_n``
     - Hold is not changed. The first word read after the flush is a line
       start, and it takes hold from the core, so a held raster stays held.
   * - ``rst_fab_n``
     - ``CTRL.hold`` returns to 0. The core sees the fabric side in reset
       within a few core cycles and from then on has no configuration word
       until the reset values arrive, so a line whose start word it reads in
       that time is held. Lines already in the FIFO are each drawn or held
       whole, and no later line is written, since ``CTRL.enable`` is 0. The
       raster is kept, and no decay runs because ``CTRL.decay_enable`` is 0.

A domain leaves reset at the second edge of its clock after its reset pin
rises. The first accesses after a reset are served as follows:

- the AHB slave ignores address phases at those two ``clk_fab`` edges, where
  a read returns 0, and accepts one at the third;
- the write side accepts the first line start that arrives once both FIFO
  sides are out of reset and the configuration has arrived (at most 64
  ``clk_fab`` cycles after the later reset ends); a line that starts earlier
  is discarded whole, never in part;
- ``disp_ready`` rises when the automatic clear ends, and a request is
  accepted at the first edge at which it is high.

No port accepts a transfer while the logic behind it is in reset: samples are
discarded while the write side or the read side is in reset, ``disp_ready``
is low while the core is in reset, and the AHB slave ignores transfers while
``rst_fab_n`` is asserted (``ahb_hreadyout`` 1, ``ahb_hrdata`` 0,
``ahb_hresp`` 0). A reset of one domain leaves the others consistent: every
crossing resumes on its own once both sides are out of reset.

Partition ports
---------------

Every partition port is on ``clk_core``. The span, sweep, configuration and
readout inputs are registered at the pin and every output comes from a
flip-flop. The clock, reset, ``part_index``, ``scan_en``, ``test_mode`` and
scan data are not registered, since a pin register would shift them by a
cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk_core``, ``rst_core_n``
     - in
     - clock and reset (resynchronized inside)
   * - ``part_index[1:0]``
     - in
     - tied at the top to the instance number, which is ``L[1:0]``
   * - ``span_valid``, ``span_column[7:0]``, ``span_low[7:0]``, ``span_high[7:0]``
     - in
     - one chunk, with low <= high <= low + 15
   * - ``span_almost_full``
     - out
     - registered back-pressure flag, 1 in reset
   * - ``sweep_start``, ``sweep_clear``
     - in
     - one-cycle sweep start, clear (1) or decay (0)
   * - ``cfg_decay_shift[2:0]``
     - in
     - decay shift, read with ``sweep_start``
   * - ``sweep_busy``
     - out
     - a sweep is running, 1 in reset
   * - ``rd_req``, ``rd_addr[11:0]``
     - in
     - readout request, ``rd_addr = {L[7:2], C[7:2]}``
   * - ``rd_valid``, ``rd_data[31:0]``
     - out
     - readout word, 0 when not valid
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in/out
     - scan

Spans
~~~~~

The partition accepts every chunk with ``span_valid`` high and expands it
into at most one hit per macro: for macro m it is the level L of the chunk
with ``L[3:0] = {m, part_index}``. Once the ``span_almost_full`` flip-flop has
been set, at most six more chunks reach the partition's pin register before
the top stops, and the partition absorbs them. While it is in reset
``span_almost_full`` and ``sweep_busy`` are 1, so the top sends nothing.

Sweeps
~~~~~~

``sweep_start`` is a one-cycle pulse with ``sweep_clear`` and
``cfg_decay_shift`` valid in the same cycle. ``sweep_busy`` rises within three
cycles after the pin register captures the start and falls once the last
sweep write of all four macros is done. A start that arrives while
``sweep_busy`` is high is ignored. The top never sends one then.

Readout
~~~~~~~

``rd_addr[7:6]`` selects the macro and ``{rd_addr[11:8], rd_addr[5:0]}`` the
word. A request captured by the pin register at edge k reads its macro at edge
k+1, ahead of every read-modify-write and sweep step, and ``rd_valid`` and
``rd_data`` load at edge k+3. The top adds one register at each side of this
(centre request and centre merge) and one at the east edge each way, which
gives the 8 cycles of the top's readout.

Hazards inside a partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two hits on one word in consecutive cycles, buffer empty
     - both are added; the second takes a new entry if the first is being issued
   * - back-to-back read-modify-writes of one word
     - the later one adds to the pending write data, never to stale macro data
   * - readout and a write to the same word at the same edge
     - the readout returns the write data
   * - readout and hits not yet written
     - the readout returns the stored word
   * - sweep step and a hit waiting on its word
     - the hit is added after the decay
   * - coalescing buffer full
     - the expander holds the chunk and the span buffer fills, which sets almost-full

Test
----

Scan uses one chain set per clock domain. Chains 0 to 7 are the partitions'
(partition i on chains 2i and 2i+1), chains 8 and 9 the top's ``clk_core``
registers, chain 10 ``clk_vid`` and chain 11 ``clk_fab``. The clock gates are
open while ``scan_en`` is 1 and follow their enables in capture. In
``test_mode`` the reset synchronizers are bypassed. In the ``shift`` mode every clock runs at 40 ns.
