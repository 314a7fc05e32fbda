.. ----------------------------------------------------------------------------
.. interface.rst : Pamba-FBC ports, register set and protocols
.. ----------------------------------------------------------------------------

=====================
Pamba-FBC Interface
=====================

1 Ports
=======

The block ``pamba_fbc`` has the ports listed below. The clock ``core`` is
``core_clk``, the source that the clock root selects (``sys_clk`` in mode A,
``vid_clk`` in mode B, ``scan_clk`` in test mode). Every output comes straight
from a register. The reset value is the value while ``rst_n`` is low and, for
the handshake outputs, until start-up ends. Output data that qualify a valid
are not defined while that valid is 0.

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 9 12 48

   * - Name
     - Dir
     - Width
     - Clock
     - Reset value
     - Meaning
   * - ``sys_clk``
     - in
     - 1
     -
     -
     - 108 MHz source of mode A
   * - ``vid_clk``
     - in
     - 1
     -
     -
     - 74.25 MHz source of mode B, asynchronous to ``sys_clk``
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - 25 MHz scan shift clock
   * - ``rst_n``
     - in
     - 1
     - async
     -
     - Active-low reset of the whole block and of the memory link
   * - ``clk_sel``
     - in
     - 1
     - async
     -
     - Clock request, 0 for ``sys_clk`` and 1 for ``vid_clk``
   * - ``drain_req``
     - in
     - 1
     - core
     -
     - Request to close the ports before a clock switch
   * - ``test_mode``
     - in
     - 1
     - static
     -
     - 1 for scan test
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     -
     - Scan shift enable of the inserted scan flops
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     -
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 0 in the RTL
     - Chain outputs, tied to 0 in the RTL until stitching
   * - ``s_axis_tdata``
     - in
     - 96
     - core
     -
     - Four pixels, or a configuration packet
   * - ``s_axis_tuser``
     - in
     - 2
     - core
     -
     - Bit 0 start of frame, bit 1 configuration beat
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     -
     - Last beat of a tile
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     -
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - 0
     - Beat accepted when high with ``s_axis_tvalid``
   * - ``m_axi_awaddr``
     - out
     - 32
     - core
     - Not defined
     - Byte address of the burst
   * - ``m_axi_awlen``
     - out
     - 8
     - core
     - Not defined
     - Beats minus one, 0 to 15
   * - ``m_axi_awsize``
     - out
     - 3
     - core
     - Not defined
     - 4 (16 bytes) for data, 2 (4 bytes) for row-table entries
   * - ``m_axi_awburst``
     - out
     - 2
     - core
     - 2'b01
     - Always INCR
   * - ``m_axi_awvalid``
     - out
     - 1
     - core
     - 0
     - Address valid
   * - ``m_axi_awready``
     - in
     - 1
     - core
     -
     - Address accepted
   * - ``m_axi_wdata``
     - out
     - 128
     - core
     - Not defined
     - Write data
   * - ``m_axi_wstrb``
     - out
     - 16
     - core
     - Not defined
     - Byte strobes
   * - ``m_axi_wlast``
     - out
     - 1
     - core
     - Not defined
     - Last beat of a burst
   * - ``m_axi_wvalid``
     - out
     - 1
     - core
     - 0
     - Write data valid
   * - ``m_axi_wready``
     - in
     - 1
     - core
     -
     - Write data accepted
   * - ``m_axi_bresp``
     - in
     - 2
     - core
     -
     - Write response
   * - ``m_axi_bvalid``
     - in
     - 1
     - core
     -
     - Response valid
   * - ``m_axi_bready``
     - out
     - 1
     - core
     - 0
     - Response accepted when high with ``m_axi_bvalid``
   * - ``stat_idle``
     - out
     - 1
     - core
     - 1
     - No tile, word or write response pending anywhere
   * - ``stat_frame_done``
     - out
     - 1
     - core
     - 0
     - One-cycle pulse when a frame is written
   * - ``stat_clock_sel``
     - out
     - 1
     - core
     - 0
     - Clock in use, 0 ``sys_clk`` and 1 ``vid_clk``, valid from the end of
       start-up. Not defined in test mode.
   * - ``stat_drained``
     - out
     - 1
     - core
     - 0
     - Ports closed and idle for a clock switch
   * - ``stat_error``
     - out
     - 1
     - core
     - 0
     - Malformed input, an error response or a stray response seen, held
       until reset

The memory port has the AXI4 write channels only, with a single ID. There are
no ID ports and no ``awcache``, ``awprot``, ``awlock``, ``awqos`` or
``awregion`` ports. The stream has no ``tkeep`` or ``tstrb``, and every byte of a
beat is valid.

2 Register set
==============

The block has no software-visible registers other than the configuration
packet. The packet is one beat on the pixel input (section 3.4), and its fields
are loaded into one of two configuration banks. After reset neither bank holds a
configuration. The fields of ``s_axis_tdata`` are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - ``width``
     - Frame width in tiles, 1 to 4095. A packet with 0 is ignored and sets
       ``stat_error``.
   * - 23:12
     - ``height``
     - Frame height in tile rows, 1 to 4095. A packet with 0 is ignored and
       sets ``stat_error``.
   * - 24
     - ``dict_enable``
     - 1 allows the copy form. Slots and buckets are updated either way.
   * - 31:25
     -
     - Reserved, ignored
   * - 63:32
     - ``data_base``
     - Byte address of row 0 of the coded frame. Bits 3:0 are taken as 0.
   * - 95:64
     - ``table_base``
     - Byte address of the row table. Bits 1:0 are taken as 0.

A frame writes its coded rows from ``data_base`` upward, at most
``height * ceil(776 * width / 128) * 16`` bytes, and its row table from
``table_base`` upward, ``4 * height`` bytes. How the banks are taken, replaced
and freed is given in Pamba-FBC Specification, section 6.2. An ignored packet
changes no bank, and it is taken at once, even while no bank is free.

3 Pixel input
=============

3.1 Transfers
-------------

A beat is transferred at a rising edge of ``core_clk`` at which
``s_axis_tvalid`` and ``s_axis_tready`` are both 1. ``s_axis_tready`` comes from
a register and does not depend on ``s_axis_tvalid`` in the same cycle. The
source keeps a beat and its sidebands stable until it is taken, as AXI4-Stream
requires. The input sustains one tile beat a cycle when the memory port accepts
the output.

The ingress holds up to two beats. ``s_axis_tready`` is low:

* in reset and during start-up (section 7),
* from the rising edge after the one at which the core first sees
  ``drain_req`` = 1 or a changed ``clk_sel`` (after its synchronizer), through
  DRAIN, DRAINED and SWITCH (section 6),
* while the ingress fills a short tile with zeros (section 3.3),
* while both places of the ingress are taken.

Both places fill when the oldest beat cannot move on, because the next tile
cannot start in its lane (that lane has no free half or the verify path has no
room, Pamba-FBC Specification, section 2.4) or a configuration beat waits for a
free bank.

3.2 Frames
----------

The ingress is either waiting for a frame or inside one.

While waiting, a data beat with ``tuser[0]`` = 1 starts a frame if a
configuration is available, pending or active, and becomes beat 0 of the
frame's first tile. Every other data beat while waiting is accepted and
discarded, and sets ``stat_error``.

Inside a frame, ``tuser[0]`` = 1 on any data beat is ignored, the beat is taken
as data and ``stat_error`` is set. The frame ends after ``width * height`` tiles,
and the ingress then waits again. Tiles are numbered in raster order, columns 0
to ``width - 1`` within tile rows 0 to ``height - 1``. A source that sends more
tiles than the frame holds therefore has the surplus discarded, and a start of
frame that comes early is coded as part of the current frame.

3.3 Tile framing
----------------

Inside a frame the beats of a tile are counted 0 to 7. Beat b carries pixels
4b to 4b + 3 as given in Pamba-FBC Specification, section 3.1. A tile ends with
``tlast`` = 1 on beat 7. The two malformed cases are handled as follows:

* ``tlast`` = 1 on beat b < 7 ends the tile. The ingress fills beats b + 1 to 7
  with zeros, holding ``s_axis_tready`` low while it does so, the tile is coded
  as usual and ``stat_error`` is set.
* ``tlast`` = 0 on beat 7 ends the tile anyway. The following beats are accepted
  and discarded up to and including the next beat with ``tlast`` = 1, and
  ``stat_error`` is set. Configuration beats are not recognised while beats are
  discarded.

3.4 Configuration beats
-----------------------

A beat with ``tuser[1]`` = 1 at a tile boundary, with no tile partly received,
is a configuration beat, whether the ingress is waiting or inside a frame. It
is a packet of one beat and never starts a frame. Its ``tuser[0]`` is ignored
and sets no ``stat_error``. It should carry ``tlast`` = 1.
With ``tlast`` = 0 it is still taken, and ``stat_error`` is set. A beat with
``tuser[1]`` = 1 in the middle of a tile is pixel data, and ``stat_error`` is
set. A packet applies from the next start of frame after it.

4 Memory write port
===================

4.1 Data writes
---------------

Coded rows are written by INCR bursts with ``awsize`` = 4, ``awlen`` + 1 = 1 to
16 beats and ``wstrb`` all ones. A burst never crosses a 4 KB boundary and
never holds words of two frames. ``awaddr`` is the byte address of the burst's
first word. The data words of all frames are written in stream order, which is
address order within a frame and frame order between frames. Burst lengths are
free, and a burst may hold the words of two rows of one frame. The block sends
bursts of 16 beats, and shorter ones only before a 4 KB boundary and at the
end of a frame.

4.2 Row-table writes
--------------------

Each row-table entry is written by a burst of one beat with ``awsize`` = 2,
``awlen`` = 0 and ``awaddr`` = ``table_base + 4r``. For an address a, the
strobe is ``wstrb = 16'hF << (4 * ((a >> 2) & 3))``, and the entry stands on the
four byte lanes that the strobe selects. The other lanes may carry copies of
the entry and are not checked. ``wlast`` is 1.

4.3 Outstanding bursts and responses
------------------------------------

A burst is issued in the cycle at whose end the block raises
``m_axi_awvalid`` for it, and it is outstanding from the end of that cycle
until its response is taken. The block issues a burst only while fewer than
6 are outstanding, so at most 6 bursts, data and row-table writes together,
are outstanding at once. The W beats of the bursts follow the order of their
addresses, as AXI4 requires. A burst's first W beat is offered at the earliest in the cycle in which its
``m_axi_awvalid`` is first high, and does not wait for ``m_axi_awready``, so
the memory side must accept W beats before their address is accepted.

The responses come back in burst order, because the block uses one ID.
``m_axi_bready`` is high from the end of start-up in RUN, DRAIN and DRAINED,
and low in reset, during start-up and in SWITCH, when nothing is outstanding.
It follows the state two cycles late, one cycle after ``stat_drained``. It
is still high in the first two cycles of SWITCH, and it rises in the cycle
after ``stat_drained`` at the end of a switch. A
response other than OKAY sets ``stat_error``. The write is not repeated, and
it counts as done for its frame.

A response taken while ``m_axi_awvalid`` is low and every issued burst has
had its response is a stray. The block discards it and sets ``stat_error``,
whatever its code, and the stray changes no count and completes no frame. A
response taken in the issue cycle of a burst, with every earlier burst
answered, is a stray too, because the block records the burst only at the
end of that cycle. The burst still
counts as outstanding and takes a later response as its own. A stray offered
while ``m_axi_bready`` is low, in SWITCH or in reset, waits and is taken when
``m_axi_bready`` rises, in DRAINED after a switch or in RUN after start-up. A
response offered after a burst's issue cycle and before both its address and
its last W beat have been accepted breaks AXI4, and the outcome is not
specified.

``stat_error`` follows a stray with a fixed latency. If the stray is taken in
cycle n of ``core_clk``, that is, ``m_axi_bvalid`` and ``m_axi_bready`` are
both high at the rising edge that ends cycle n, ``stat_error`` is still low in
cycle n + 1 and is high from cycle n + 2 on. A response other than OKAY sets
it with the same latency. ``stat_error`` then stays high until the next
reset.

Reset clears ``stat_error`` and drops ``m_axi_bready`` at once, so a stray
offered while ``rst_n`` is low is not taken. ``m_axi_bready`` stays low after
the reset ends, through start-up, so no response is taken in the first cycle
after a reset. A stray offered during reset or start-up keeps waiting, is
taken in the first cycle in which ``m_axi_bready`` is high, and sets
``stat_error`` two cycles later, as above. Such a stray is the first response
that the block takes after the reset, and it changes no count.

Release 1.1.1 differs from this behaviour in the two points below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.1.1
     - Releases 1.2 and 1.2.1
   * - Bursts outstanding at most
     - 8
     - 6
   * - Stray response
     - Discarded, with ``stat_error`` unchanged. The outcome was not
       specified.
     - Discarded, with ``stat_error`` set. No count or frame changes.

4.4 Frame completion
--------------------

A frame is written when every data and row-table write of the frame has its
response. ``stat_frame_done`` then pulses for one cycle, once per frame, and the
frame's bank is no longer counted as in use by that frame. If the frame's last
response is taken in cycle n, ``stat_frame_done`` is high in cycle n + 2
alone. Two frames never
complete in one cycle, because at most one response is taken a cycle.

5 Status outputs
================

The status outputs behave as given below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Output
     - Behaviour
   * - ``stat_idle``
     - 1 when no tile is partly received, no tile is in the lanes, verify,
       commit unit or staging, no frame has started without its last write
       response, no burst is open and no response is awaited. It falls at the
       edge after any beat is taken and rises two cycles after the
       ``stat_frame_done`` pulse of the last open frame. A pending or active
       configuration does not make the block busy, so a configuration beat,
       or a data beat discarded while waiting for a frame, taken in cycle n
       makes it 0 in cycles n + 2 and n + 3 only.
   * - ``stat_frame_done``
     - One-cycle pulse per written frame (section 4.4)
   * - ``stat_clock_sel``
     - Loaded at the end of start-up and at the end of each switch (section 6).
       Not defined in test mode.
   * - ``stat_drained``
     - 1 in DRAINED while ``drain_req`` is 1 and no switch is requested, 0 in
       every other state, SWITCH included
   * - ``stat_error``
     - Set by any cause below and held until reset

``stat_error`` is set by any cause below. An input fault of a beat taken in
cycle n sets it from cycle n + 3, or later while the beat waits in the
ingress (section 3.1). A stray or an error response sets it with the latency
of section 4.3. The causes are:

* a data beat while waiting for a frame,
* ``tuser[0]`` = 1 on a data beat inside a frame,
* ``tuser[1]`` = 1 in the middle of a tile,
* a configuration beat with ``tlast`` = 0,
* a configuration packet with ``width`` or ``height`` of 0,
* ``tlast`` = 1 before beat 7, or ``tlast`` = 0 on beat 7,
* a write response other than OKAY,
* a stray write response (section 4.3).

6 Clock selection and drain
===========================

6.1 Switch with drain
---------------------

The display subsystem switches all its blocks together. It must keep both
sources running during a switch and use the following sequence:

1. Assert ``drain_req``, synchronous to the current ``core_clk`` source.
2. Wait for ``stat_drained`` = 1. The block then accepts no beat, has completed
   every burst it had begun, has taken every response and offers nothing on the
   memory port.
3. Change ``clk_sel`` and move the neighbouring blocks to the new clock.
   ``stat_drained`` falls while the block switches.
4. Wait until ``stat_clock_sel`` equals ``clk_sel`` and ``stat_drained`` is 1
   again. The ports are idle on the new clock.
5. Release ``drain_req``. The block returns to RUN and opens its ports.

The core's state machine is given in Pamba-FBC Specification, section 8.2. A
partly received tile resumes after the switch, and no tile, word or response is
lost. ``drain_req`` must be held through steps 3 and 4. A change of
``clk_sel`` in step 3 that is withdrawn before ``stat_clock_sel`` equals it
has the outcome that section 6.3 gives.

6.2 Drain without a switch
--------------------------

With ``drain_req`` = 1 and ``clk_sel`` unchanged, the block drains, raises
``stat_drained`` and keeps its ports closed until ``drain_req`` falls. If
``drain_req`` falls before ``stat_drained`` has risen, the drain is completed
and the block returns to RUN without raising ``stat_drained``.

6.3 Switch without drain
------------------------

A change of ``clk_sel`` while ``drain_req`` is 0 is carried out by the same
states, at any load. The block stops the input, completes and collects its
bursts on the old clock, switches, waits 16 cycles of the new source and opens
its ports again, and ``stat_drained`` stays 0 throughout. The neighbours cannot
see when the ports are idle, so this use is safe only when they offer no
transfer across the switch and run on the new clock before the ports reopen.

A change of ``clk_sel`` is withdrawn when ``clk_sel`` returns to the value of
``stat_clock_sel`` before ``stat_clock_sel`` has followed it. The block takes
``clk_sel`` through a two-stage synchronizer and acts on the value that it
had two cycles before. Cycles are counted as in section 4.3, and ``clk_sel``
has a value in cycle n if it has it at the rising edge of ``core_clk`` that
ends cycle n. A change within a setup time of that edge can count for cycle
n + 1 instead. Below, s is the first cycle in which ``stat_clock_sel`` has its
present value, which is two cycles before the ports open after start-up, or
the first cycle after the end of the last switch. The block begins no switch before the end of cycle s + 15, so that
each step of the clock root's handshake holds for 16 cycles.

Let ``clk_sel`` change in cycle c while the block is in RUN with
``drain_req`` at 0. The input closes and the block drains. Let e be the first
cycle from c + 4 on at whose end no burst is outstanding. It is c + 4 if no
burst is outstanding then, and otherwise the cycle in which the block takes
the response of its last outstanding burst. Let f be the later of the cycles
e and s + 13. The outcome is given below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - ``clk_sel`` in cycles e to f
     - Outcome
   * - The old value in one of them
     - A drain without a switch. ``stat_clock_sel`` keeps its value, and the
       ports reopen on the old source.
   * - The new value in each
     - A switch, which begins at the end of cycle f + 2 and always completes.
       ``stat_clock_sel`` takes the new value at its end.

With ``drain_req`` at 1 and ``stat_drained`` at 1, a change of ``clk_sel``
in cycle c has the same outcome, with e = c. ``stat_drained`` is 0 from
cycle c + 3 and rises again in a drain without a switch.

After a switch, with s the first cycle in which ``stat_clock_sel`` shows the
new value, the block compares ``clk_sel`` with it in each cycle from s - 2 to
s + 13. If ``clk_sel`` has the old value in every one of them, the block
switches back at the end of cycle s + 15 with its input and valids low, and
``stat_clock_sel`` returns to the old value at the end of that switch.
Otherwise the block goes on as after any switch, and a later change of
``clk_sel`` is a new change as above. With nothing outstanding and c at least
s + 9, e and f are both c + 4. A change withdrawn in cycle c + 4 or earlier then gives a drain
without a switch, and one withdrawn later a switch and a switch back.

However ``clk_sel`` moves, the block ends with ``stat_clock_sel`` equal to
``clk_sel`` once ``clk_sel`` is stable, and then with its ports open on the
source that ``stat_clock_sel`` names, unless ``drain_req`` is 1. Both sources
must run until ``stat_clock_sel`` equals ``clk_sel``.

7 Reset and start-up
====================

``rst_n`` may assert at any time, and its effects are immediate. It must stay
low for at least 1 ns, since the reset synchronizers' flops need a low pulse
of up to 0.84 ns at their reset pins at ss, after the reset tree's own
delays (``make report-reset-pulse`` on the layout of release 1.4, run 020).
It is the reset of the memory link at both ends, so the memory side must be
reset by the same ``rst_n``. While it is low:

* ``s_axis_tready``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_bready``
  are 0,
* a burst in progress is abandoned, its remaining beats are not sent and its
  response is not awaited,
* the banks, frames, tiles and staged words are cleared.

After ``rst_n`` rises, the clock root starts ``core_clk`` on the source that
``clk_sel`` names, the core reset is released by a two-stage synchronizer, and
the core counts 16 cycles with every port closed. The port enables are
registered, so ``s_axis_tready`` and ``m_axi_bready`` rise together with
exactly the 20th rising edge of ``core_clk`` after ``rst_n`` rises, and a beat
or a response offered then is first taken at the 21st. ``s_axis_tready`` stays
low instead while ``drain_req`` is 1 (section 6.2).

``core_clk`` does not run while ``rst_n`` is low. It starts when the clock root
has released its own reset, sampled ``clk_sel`` and opened the gate of the
source that it names, which takes five falling edges of that source. Neither
gate opens before ``clk_sel`` has been sampled, so no edge of the other source
reaches the core. ``s_axis_tready`` and ``m_axi_bready`` therefore rise with
a rising edge of ``sys_clk`` (``clk_sel`` = 0) or of ``vid_clk``
(``clk_sel`` = 1), the 25th if ``rst_n`` rises while the source is low, and
the 24th if it rises while the source is high. A rise
of ``rst_n`` within a setup time of a falling edge of the source can delay the
start of ``core_clk`` by one source cycle. ``clk_sel`` must be stable from the
assertion of ``rst_n`` until the ports open.

The first cycles behave as follows:

* In the first cycle after ``rst_n`` rises, and up to the end of start-up, a
  beat offered on the input is not taken and waits. ``m_axi_awready`` and
  ``m_axi_wready`` have no effect, and a response is not taken.
* In the first cycle after start-up ``s_axis_tready`` and ``m_axi_bready`` are
  1, and a beat offered then is taken. A configuration beat goes to bank 0. A
  data beat is discarded with ``stat_error``, because no configuration is
  available.
* Beats after a reset in the middle of a tile or frame are handled the same way.
  The rest of the interrupted tile is discarded with ``stat_error``, and tile
  beats are discarded until a configuration packet has been taken and a start
  of frame follows it.

A frame interrupted by reset is lost, and ``stat_frame_done`` does not pulse for
it. This includes a frame whose last response is taken in the cycle before
``rst_n`` falls. In test mode the core reset synchronizer is bypassed, and ``rst_n`` acts on
the core flops directly. The ports then open with the 18th rising edge of
``scan_clk`` after ``rst_n`` rises, and ``sys_clk`` and ``vid_clk`` never clock
the core.

8 Test ports
============

``test_mode`` is held at 1 for the whole of a scan test and at 0 in operation.
With ``test_mode`` = 1, ``scan_clk`` drives the core, the other two sources are
gated off, every SRAM chip select is held inactive and the core reset
synchronizer is bypassed. ``scan_en`` selects shift in the 16 chains from
``scan_in`` to ``scan_out``, and is timed as an input at 40% of the
``scan_clk`` period. In operation ``scan_en`` must be 0, and ``scan_in`` is
ignored.

9 Requests on one resource
==========================

The outcome of every case in which two requests meet on one address or
resource is given below. Where the order is free, the outcome is the same for
every order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A bucket updated by back-to-back tiles
     - The second tile reads the bucket as the first one updated it, because
       the update is written before the next tile reads. The result equals
       the sequential rule of Pamba-FBC Specification, section 5.3.
   * - A slot written by one tile and read as a candidate by the next
     - The candidate holds the tile just written, as in the sequential rule.
   * - A dictionary slot written and read in one verify window
     - A tile's candidate reads and the write of its own slot share its window.
       Slot own is never a candidate, so the reads and the write never use one
       address, and the candidate slots hold the tiles of earlier columns.
   * - Both candidates eligible and equal to the tile
     - The copy names way 0's slot.
   * - A configuration packet with no free bank
     - ``s_axis_tready`` stays low with the packet waiting. It is taken when a
       frame written frees a bank.
   * - A second configuration packet while one is pending
     - It overwrites the pending bank. The first packet is never used, and
       ``stat_error`` is not set.
   * - A configuration packet and a start of frame
     - Beat order decides. A packet before the start beat applies to that
       frame, and a packet after it applies to the next.
   * - Staging full
     - The commit unit waits for room for 10 words, the lanes keep their
       results, the distributor stops and ``s_axis_tready`` falls. No data are
       lost, and the output is the same as without the stall.
   * - A lane result while the commit unit is busy
     - The result stays in its lane half until the commit unit takes it. The
       lane loads its other half meanwhile. With both halves full the next tile
       for that lane waits. Tiles are committed in tile order.
   * - Write responses
     - They come back in burst order. An error response sets ``stat_error``,
       the write is not repeated, and the frame still counts as written. A
       stray response, taken while ``m_axi_awvalid`` is low and every issued
       burst has had its response, is discarded and sets ``stat_error``. It
       changes no count and completes no frame. A response in the issue
       cycle of a burst, with every earlier burst answered, is such a stray,
       and the burst waits for its own response (section 4.3).
   * - Row-table and data writes
     - The interleaving is free. The data words keep stream order, and the
       row-table writes of a frame may come before, between or after its data
       bursts.
   * - Data writes of two frames to one address
     - The later frame's word is written last, because data words keep frame
       order and the memory completes writes of one ID in order.
   * - Row-table writes of two frames to one address
     - The later frame's entry is written last, because row-table writes keep
       frame order and the memory completes writes of one ID in order.
   * - A row table that overlaps data, in one frame or two
     - The order is free, so the final contents are not defined. The regions
       must not overlap.
   * - Two frames written close together
     - One ``stat_frame_done`` pulse for each, in separate cycles.
   * - ``clk_sel`` changed while busy and without ``drain_req``
     - The block drains and switches by itself (section 6.3). Tiles and words
       are kept, and ``stat_drained`` stays 0.
   * - ``drain_req`` while busy
     - A beat can still be taken at the edge that first samples
       ``drain_req`` = 1 and at the next one, and none after. A partly
       received tile waits, open bursts are completed and responses are
       collected, then ``stat_drained`` rises.
   * - Reset in mid-burst
     - The burst is abandoned at both ends of the link, and its response is
       never awaited (section 7).
   * - A transfer in the first cycle after reset
     - Not taken. The ports open after start-up (section 7).
   * - A transfer in the first cycle after start-up
     - Taken. Data beats are discarded until a configuration and a start of
       frame (section 7).
   * - Beats before any configuration, and after a reset in mid-tile
     - Accepted and discarded with ``stat_error`` until a configuration packet
       has been taken and a start of frame follows it.
