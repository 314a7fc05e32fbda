.. ----------------------------------------------------------------------------
.. specification.rst : Pamba-FBC datasheet, floorplan and clocking
.. ----------------------------------------------------------------------------

=========================
Pamba-FBC Specification
=========================

1 Design
========

Pamba-FBC is the lossless frame-buffer compressor on the write path of a
display controller. It takes 8x4 tiles of 24-bit RGB pixels from a 96-bit
AXI4-Stream input, four pixels a beat, and codes each tile as a copy of an
earlier tile in the same tile row, as a Golomb-Rice residual code or as a raw
escape. The coded rows are written through a 128-bit AXI4 write master
together with a row table that lets scan-out start at any tile row. The block
is one flat level in sky130hd with eleven SRAM macros and six coding lanes, and
its synthesized netlist has about 76,000 cells (section 14). It runs in three
modes on one layout and one clock tree.

The main figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Top module
     - ``pamba_fbc``, parameter ``LANES`` = 6
   * - Mode A
     - ``sys_clk``, 108 MHz, 432 Mpixel/s capacity
   * - Mode B
     - ``vid_clk``, 74.25 MHz, 297 Mpixel/s (4K30 timing)
   * - Scan shift
     - ``scan_clk``, 25 MHz
   * - Sustained rate
     - 4 pixels a cycle in either mode
   * - Input
     - AXI4-Stream, 96 bits, start of frame and configuration on ``tuser``
   * - Output
     - AXI4 write channels, 128 bits, one ID
   * - Memories
     - 11 macros, 2.47 mm\ :sup:`2`
   * - Die
     - 2970 x 2285 um (6.79 mm\ :sup:`2`)
   * - Timing corners
     - ss, 1.60 V, 100 C for setup, ss and ff for hold

1.1 Features
------------

* Three tile forms per 8x4 tile, and the shortest one is kept.
* A 64-tile dictionary of recent tiles in the current tile row, found by a
  two-way hash table and confirmed by a full 768-bit compare.
* Median edge prediction inside the tile and a Golomb-Rice code whose
  parameter follows a running magnitude sum, one pixel a cycle in each lane.
* Every tile row starts on a 128-bit word and has a row-table entry, so a
  decoder can restart at any row with an empty dictionary.
* Two configuration banks, so a frame finishes with its own settings while
  the next frame enters.
* Back-pressure from the memory port to the input without loss of data.
* A glitch-free switch between two asynchronous sources under a drain
  handshake.
* Sixteen scan chains stitched by location.

The ports and their protocols are specified in Pamba-FBC Interface. The memory
port keeps at most 6 bursts outstanding and flags stray write responses.

2 Units and pipeline
====================

2.1 Units
---------

Every unit works on whole tiles. The units are listed below in data-flow order.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Work per tile
   * - Ingress
     - ``fbc_ingress``
     - Registers the stream, splits configuration beats from tile beats,
       fills short tiles, holds the two configuration banks and tags each
       tile with its bank, column and row
   * - Distributor
     - ``fbc_distributor``
     - Broadcasts the beats with a load enable for one lane, chosen round
       robin, and copies them to the hash unit
   * - Hash unit
     - ``fbc_hash``
     - Folds the tile to an 8-bit bucket and a 9-bit tag, reads the two-way
       bucket and writes its update three cycles after the read
   * - Verify unit
     - ``fbc_verify``, six ``fbc_verify_slice``
     - Reads both candidates from the dictionary row by row, compares them
       with the tile, writes the tile into its slot and queues one record per
       tile
   * - Lanes
     - ``fbc_lane`` x ``LANES``
     - Two tile stores, prediction, residual mapping and Golomb-Rice coding
       at one pixel a cycle
   * - Commit unit
     - ``fbc_commit``
     - Takes tiles in order, chooses the form, writes the header, packs the
       payload into 128-bit words and pads each row
   * - Staging
     - ``fbc_staging``
     - 512 x 128-bit FIFO in four macros, with four frame records that count
       each frame's words
   * - AXI writer
     - ``fbc_axi_writer``
     - Sends data bursts and row-table writes, collects responses and reports
       each written frame
   * - Mode control
     - ``fbc_mode_control``
     - Start-up count, drain and clock switch sequence
   * - Clock root
     - ``fbc_clock_root``
     - Glitch-free selection of ``sys_clk``, ``vid_clk`` and ``scan_clk``

2.2 Cycle budgets
-----------------

At the full input rate a beat arrives every cycle, so a tile arrives every 8
cycles. Every unit outside the lanes (ingress, distributor, hash, verify,
commit, staging and AXI writer) therefore has a budget of 8 cycles a tile and
must sustain it indefinitely. The lanes take tiles in turn, so each lane has
``8 * LANES`` cycles a tile, which is 48 cycles with six lanes.

A lane codes one pixel a cycle, which is 32 cycles for a tile. It starts
coding a tile while the tile is still loading, because pixel p needs only beat
p / 4, and codes its two halves back to back. A lane can therefore take a tile
every 32 cycles, within the 40 cycles that five lanes would allow and the 48
that six lanes give. Mode B needs the full input rate, because 297 Mpixel/s at
74.25 MHz is 4.0 pixels a cycle, so fewer than five lanes would miss it.

The commit unit emits one 128-bit chunk of a tile a cycle, the 8-bit header
included, and takes a new tile every second cycle at most. The cost of each
form is given below, with L the length of the residual code in bits.

===============  ==============================================
Form             Commit cycles
===============  ==============================================
Copy             2
Residual         max(2, ceil((8 + L) / 128)), at most 7
Raw              7
===============  ==============================================

The last tile of a row takes one cycle more when its last chunk spills into a
second word, because that word is written by a flush cycle. No tile therefore
takes more than 8 cycles.

2.3 Lanes
---------

``LANES`` is 6. The plan accepts 2 to 6 and set it to 5 or 6, whichever came
nearer 85,000 cells in the trial synthesis (section 14).

The distributor keeps a round-robin lane pointer. It advances after beat 7 of
every tile, runs across rows and frames, and is cleared only by reset. The
commit unit keeps a pointer of its own and takes the n-th tile since reset from
lane n mod ``LANES``.

Each lane has two halves, each with a 768-bit tile store and a code buffer. One
half can load while the other codes or waits for the commit unit. Every lane
restarts its coding state at each tile, so the code of a tile depends on the
tile alone and not on the lane or on earlier tiles. Prediction uses the
original neighbouring pixels, which is exact because coding is lossless, so the
only loop in a lane is the running magnitude sum. The parameter of pixel p + 1
comes from the sum after pixel p, and that loop closes in one cycle at ss.

2.4 Back-pressure
-----------------

Back-pressure runs from the memory port to the input, and no unit drops or
overwrites data. The chain is as follows:

* The AXI writer issues a data burst only when staging holds every word of it
  (16 words, or fewer before a 4 KB boundary and at the end of a frame). It
  reads the words of issued bursts into a prefetch buffer of 4 words, two
  cycles after each request, and staging frees a word when it is read. A
  stalled W channel therefore stops the reads after four words.
* The commit unit starts a tile only when staging has room for 10 words beyond
  the words still in its own pipeline. Eight are the most that a raw tile of
  776 bits can touch at any bit offset, one is the word of the chunk in the
  current cycle, and one covers the registered room check, because free room
  falls by one word a cycle at most.
* The commit unit also starts the first tile of a row only when the AXI
  writer's queue of row-table requests (4 entries) has room, and the first
  tile of a frame only when staging has a free frame record (4 records).
* A lane frees a half only when the commit unit has taken its result.
* The distributor starts a tile in a lane only when that lane has a free half
  and the verify path can take a whole tile.
* The ingress holds up to two beats, and ``s_axis_tready`` falls when both
  places are taken.

The verify records wait for the commit unit in a FIFO of ``2 * LANES + 2``
entries (14 with six lanes), which covers two tiles in every lane and two in
the verify pipeline. A place is reserved when a tile's first beat reaches the
verify unit and released when the commit unit takes its record. At 0.76 words
a cycle of raw tiles, staging fills about 675 cycles after the memory port
stops accepting data.

3 Tiles and coding
==================

3.1 Pixels, beats and tiles
---------------------------

A tile is 8x4 pixels of 24 bits, sent as 8 beats of 96 bits. Pixel p is
numbered 8y + x (x = 0 to 7, y = 0 to 3). Beat b (0 to 7) carries pixels 4b to
4b + 3, which are row y = b / 2 and x = 4 (b mod 2) to 4 (b mod 2) + 3. Pixel
j of a beat (0 to 3) is ``tdata[24j+23:24j]``, and component c (0 to 2) of a
pixel is its bits [8c+7:8c].

The tile vector T[767:0] is {beat 7, ..., beat 0}. Beat b is T[96b+95:96b],
pixel p is T[24p+23:24p] and row y is T[192y+191:192y].

3.2 Lane coding
---------------

Each component c is coded on its own, with pixels taken in order p = 0 to 31
(x = p mod 8, y = p / 8). For a pixel, v is its component value, a the value to
the left, b the value above and cc the value above and to the left. The
prediction P is:

* 0 for p = 0,
* a in the first row (y = 0, x > 0),
* b in the first column (x = 0, y > 0),
* otherwise the median edge predictor: min(a, b) if cc >= max(a, b), max(a, b)
  if cc <= min(a, b), and a + b - cc in every other case.

The residual is e = (v - P) mod 256. It is read as a signed value s = e for
e < 128 and s = e - 256 otherwise, and mapped to m = 2s for s >= 0 and
m = -2s - 1 for s < 0, so m is 0 to 255.

The parameter starts at A\ :sub:`0` = 4. For pixel p, with N = p + 1, k is the
smallest value in 0 to 7 for which (N << k) >= A\ :sub:`p`, or 7 if there is
none. After the pixel, A\ :sub:`p+1` = A\ :sub:`p` + m. Each component has its
own sum.

The code of m with parameter k has quotient q = m >> k. For q < 12 the code has
value (2\ :sup:`q` - 1) | ((m mod 2\ :sup:`k`) << (q + 1)) and length q + 1 + k.
For q >= 12 it is the escape, with value 0xFFF | (m << 12) and length 20. (For
m = 5 and k = 1, q is 2, the value is 0b1011 and the stream receives the bits
1, 1, 0, 1.)

A pixel's code is the code of component 0, then 1, then 2. The residual code of
a tile is the codes of pixels 0 to 31 in order. Its length L is at most
32 x 60 = 1920 bits.

4 Output format
===============

4.1 Bit order
-------------

The output is a bit stream filled from the least significant bit. Appending a
field of value v and length n at stream position P puts bit i of v at position
P + i.

4.2 Tile header and forms
-------------------------

Every tile is an 8-bit header followed by its payload. The header fields are
given below.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 1:0
     - Form: 0 residual, 1 copy, 2 raw (3 is not used)
   * - 7:2
     - Dictionary slot for a copy, 0 for the other forms

The form is chosen in this order:

1. Copy, when the dictionary found a match (section 5.3) and the tile's bank
   has the dictionary enabled. There is no payload.
2. Residual, when L < 768. The payload is the residual code (L bits).
3. Raw in every other case. The payload is T[767:0], bit 0 first (768 bits).

A tile therefore takes 8 bits as a copy, 8 + L bits (at most 775) as a residual
code and 776 bits raw.

4.3 Rows
--------

A row of the stream holds the tiles of one tile row in column order, followed by
zero bits up to the next multiple of 128. Stream bit n of the row is bit
n mod 128 of word n / 128, and word w of the row is written at byte address
row_addr + 16w. Row 0 of a frame starts at the frame's data base, and row r + 1
starts at the word after the last word of row r, so the rows of a frame are
contiguous. A row of W tiles takes at most ceil(776 W / 128) words.

4.4 Row table
-------------

For each row r the block writes a 32-bit entry holding the byte address of the
row's first word, at byte address table_base + 4r. A decoder starts a row at the
address in its entry with an empty dictionary, because no copy refers outside
its own row. The encoding of these writes on the memory port is given in
Pamba-FBC Interface, section 4.2.

5 Hash and dictionary
=====================

5.1 Fold
--------

The tile is folded to 32 bits. With W\ :sub:`i` = T[32i+31:32i] for i = 0 to 23,
F is the XOR over i of rotl32(W\ :sub:`i`, (7i) mod 32), and
G = F ^ (F >> 15) with a 32-bit logical shift. The bucket is G[7:0] and the tag
is G[16:8].

5.2 Tables
----------

The hash table has 256 words of 32 bits, one per bucket. Way 0 is bits 15:0 and
holds the most recent entry, way 1 is bits 31:16. Each way holds a valid bit
[15], a tag [14:6] and a slot [5:0]. Each bucket also has a valid bit in
flip-flops, cleared by reset, and a bucket whose bit is 0 reads as all zero.

The dictionary holds 64 slots of one tile each. Each slot has a valid bit in
flip-flops, cleared by reset.

5.3 Rule per tile
-----------------

The following steps are applied to every tile in tile order. The hardware
overlaps the tiles in its pipeline, and its results must equal this sequence.

1. The tile's own slot is own = column mod 64. At column 0 all 64 slot valid
   bits are cleared first.
2. The bucket is read, giving way 0 and way 1 (both zero if the bucket's valid
   bit is 0).
3. A candidate X, taken as way 0 and then way 1, is eligible when X.valid is 1,
   X.tag equals the tile's tag, the valid bit of slot X.slot is 1 and X.slot is
   not own.
4. The match is the first eligible candidate whose slot holds a tile equal to T
   in all 768 bits, and its slot is the match slot.
5. T is written into slot own and the valid bit of slot own is set.
6. The bucket is updated. The new way 0 is {1, tag, own}. The new way 1 is the
   old way 1 if the old way 0 was valid with the same tag, and the old way 0
   otherwise. The bucket's valid bit is set.

Steps 5 and 6 happen for every tile, whatever the form and the dictionary
enable.

The hash unit writes a tile's bucket update three cycles after reading the
bucket, and the next tile reads at least eight cycles later, so every tile
reads its bucket as the tile before left it, without forwarding. The write of
step 5 falls in the same verify window as the candidate reads of step 4
(section 10.2). Step 3 excludes slot own, so that the result never depends on
the order of that read and write. A copy therefore reaches back at most 63 tiles (columns
c - 63 to c - 1 for column c), and only within the current tile row, because
the slot valid bits are cleared at column 0.

6 Frames and configuration
==========================

6.1 Configuration packet
------------------------

A configuration packet is one beat flagged on ``tuser``. It sets the frame width
and height in tiles, the dictionary enable, the data base address and the
row-table base address for the frames that follow. Its fields and the rules for
recognising it are given in Pamba-FBC Interface, sections 2 and 3.4.

6.2 Banks
---------

The ingress holds two configuration banks, 0 and 1. It keeps an active bank
(or none), a pending bank (or none) and, for each bank, the number of frames in
flight. A frame is in flight from its start at the ingress until the last write
response of its data and row table. A bank is free when it is neither active
nor pending and has no frame in flight.

The banks change as follows:

* A configuration packet overwrites the pending bank if there is one. A second
  packet before the next start of frame therefore replaces the first, which
  is never used.
* Otherwise the packet takes a free bank (bank 0 if both are free) and marks it
  pending. If no bank is free, ``s_axis_tready`` stays low with the packet
  waiting until a bank is freed.
* At a start of frame the pending bank, if there is one, becomes active. The
  frame uses the active bank and its count of frames in flight is incremented.
* When the AXI writer reports a frame written, the count of the frame's bank is
  decremented.

Every tile carries its frame's bank, and every unit downstream reads the fields
of that bank. A frame's tail is therefore finished with its own geometry,
addresses and dictionary enable while the next frame enters. A bank is freed
only when no frame in flight uses it.

After reset there is no active and no pending bank, so tile beats are
discarded until a configuration packet has been taken and a start of frame
follows it.

7 Reset and start-up
====================

The block has one reset, ``rst_n``, which is also the reset of the memory link
at both ends, as AXI4 requires. There is no reset of one clock domain alone.
``rst_n`` asserts asynchronously in all three domains (the core, and the
``sys_clk`` and ``vid_clk`` halves of the clock root) and is released through a
two-stage synchronizer in each. In test mode the core's synchronizer is
bypassed, so ``rst_n`` drives the core flops directly, and in ``shift`` it is
timed as a ``scan_clk`` input (section 11.3).

While the core is in reset, ``s_axis_tready``, ``m_axi_bready`` and every
``m_axi_*valid`` are low, and a burst in progress is abandoned. No port accepts
a transfer while the logic behind it is in reset.

The core's ``hold_sel`` resets to 0, so during and after reset the clock root
follows ``clk_sel`` directly. Neither gate opens until ``clk_sel`` has been
sampled on its own side, because the select synchronizer of the ``sys_clk``
side leaves reset asking for ``vid_clk`` and that of the ``vid_clk`` side asks
for ``sys_clk``. The block therefore restarts on the clock that ``clk_sel``
names, and no edge of the other source reaches the core. ``clk_sel`` must be
stable from the assertion of ``rst_n`` until the ports open, and the source it
names must be running.

Start-up begins when the core reset is released. The core counts 16 cycles of
``core_clk`` with every port closed, then loads ``stat_clock_sel`` from the
synchronized ``vid_clk`` enable, sets ``hold_sel`` to 1 and opens the ports.
The exact edge at which the ports open is given in Pamba-FBC Interface,
section 7.

Reset clears the banks, the frame counts, the lane pointers, the bucket and slot
valid bits, every FIFO and ``stat_error``. The hash table and dictionary macros
are not cleared, and their contents are masked by the valid bits.

After ``rst_n`` rises, the outputs depend only on the inputs since then. A reset
at any point gives the same behaviour, cycle for cycle, as a reset of the idle
block.

8 Mode switch
=============

8.1 Clock root
--------------

The clock root has three latch clock gates (``sky130_fd_sc_hd__dlclkp_4``), one
on each source, and a combiner that forms the OR of their outputs as
``core_clk``: an inverter on each gate's output (``sky130_fd_sc_hd__clkinv_2``)
into a three-input NAND (``sky130_fd_sc_hd__nand3_4``), with ``sys_clk`` on
input ``A``. It has three cell levels on every path, and its cells are
instantiated by name in ``fbc_clock_root``.

The NAND pulls down through NMOS devices in series and up through one PMOS
device, so its output rises and falls in about equal times. An OR3 cell pulls
up through three PMOS devices in series and, at ss, falls 0.55 ns later than it
rises, which shortens one phase of ``core_clk`` by as much.

In the NAND's series stack the device driven by ``A`` is next to the output and
the one driven by ``C`` is next to ground. When ``C`` falls while ``A`` and
``B`` are high, the output must also charge the inner nodes of the stack, so it
rises late and the high phase of ``core_clk`` is shortened. Release 1.0.1 had
``sys_clk`` on ``C``. Its routed layout was timed again with the NAND's inputs
rewired and the cell sizes swapped (run 012), and ``sys_clk`` on ``A`` with the
``nand3_4`` and ``clkinv_2`` cells gave the longest shorter phase over the three
corners. The steady phases at the combiner's output from ``sys_clk`` are given
below for both inputs (run 012). The figures with ``C`` equal those of the
clock check on the same layout (``make check-clock``, run 010).

=======  ==============================  ==============================
Corner   ``sys_clk`` on A (high / low)   ``sys_clk`` on C (high / low)
=======  ==============================  ==============================
ss       4.6336 / 4.6254 ns              4.6300 / 4.6290 ns
tt       4.6277 / 4.6313 ns              4.6175 / 4.6415 ns
ff       4.6229 / 4.6361 ns              4.6118 / 4.6472 ns
=======  ==============================  ==============================

With ``sys_clk`` on ``A`` every corner still falls short of half a ``sys_clk``
period (4.6295 ns) on that layout, by 4.1 ps at ss, 1.8 ps at tt and 6.6 ps at
ff. The cells of the tree add their own difference between rise and fall
(section 13.2).

The root's cells are placed by the floorplan within 50 um of the clock pins:
the three gates nearest the pins, each input stage at the free site nearest
its gate, the combiner nearest the stage on its ``A`` input, and a site for
the tree's root driver (``sky130_fd_sc_hd__clkinv_16``) abutting the
combiner, kept by a hard blockage and filled by the tree step before any
legalization. The combiner's falling edge, through three NMOS devices in
series, is the one that a longer load slows most at ss. In release 1.1 the
driver was legalized 91 um away, and moved back beside the combiner on that
layout it took the low phase at ss from 4.5956 to 4.6250 ns (run 015).

On the release 1.1.1 layout each input stage (``clkinv_2``, ``clkinv_4``, or
``nand3_2`` or ``nand3_4`` with its other inputs open) was timed on each NAND
input at its natural load (``make report-clock-root``, run 015). No variant
was at least as good as ``clkinv_2`` on ``A`` at all three corners, so the
root keeps it. The steady phases from ``sys_clk`` at the combiner's output and
the shortest at a register clock pin are given below for the layout of run
013, release 1.1, release 1.1.1 and release 1.3, which release 1.4 keeps
with equal figures (``make check-clock``, runs 013, 011, 016, 019 and 020).

======  ==================  ==================  ==================  ==================
Corner  Run 013             Release 1.1         Release 1.1.1       Release 1.3
        (root / register)   (root / register)   (root / register)   (root / register)
======  ==================  ==================  ==================  ==================
ss      4.6036 / 4.5491 ns  4.5956 / 4.5317 ns  4.6239 / 4.5597 ns  4.6242 / 4.5631 ns
tt      4.6265 / 4.5908 ns  4.6251 / 4.5862 ns  4.6295 / 4.5924 ns  4.6295 / 4.5929 ns
ff      4.6236 / 4.5970 ns  4.6233 / 4.6037 ns  4.6241 / 4.5998 ns  4.6242 / 4.6029 ns
======  ==================  ==================  ==================  ==================

Every steady phase, at the combiner's output and at the registers, is held
to half a ``sys_clk`` period. A phase under it is open, with a row in
``signoff/pending`` that holds the best figure that one built layout has
reached, and may not fall under that row. The rows may not fall under the
layout of run 013. Those figures are the bars of the figure steps, which
read them from ``checks/figure_bars.tsv`` with the bars of the timed switch
runs (4.6049 ns at ss and 4.6240 ns at ff). On the layout of releases 1.3
and 1.4 the combiner's output at tt meets the rule only within the clock
check's 0.01 ps resolution, and every phase and the timed switch runs at ss
and ff are open, each at its row.

Each of the ``sys_clk`` and ``vid_clk`` domains has falling-edge registers,
reset by the domain's own reset synchronizer:

* ``sel_X``, a two-stage synchronizer of ``clk_sel``, and ``target_X``, one of
  the core's ``target_sel``, which reset to 1 on the ``sys_clk`` side and to 0
  on the ``vid_clk`` side, so that each side asks for the other source until
  it has sampled them,
* ``hold_X``, a two-stage synchronizer of the core's ``hold_sel``,
* ``other_X``, a two-stage synchronizer of the other domain's enable,
* ``started_X``, a two-stage synchronizer of the core's ``started``,
* ``en_X``, which keeps its value while ``hold_X`` is 1 and otherwise becomes
  ``want_X & ~other_X``, with ``want_sys = ~choice_sys`` and
  ``want_vid = choice_vid``, where ``choice_X`` is ``target_X`` once
  ``started_X`` is 1 and ``sel_X`` before.

The mode control raises ``started`` when ``hold_sel`` has been high for 8
cycles after start-up, and holds it until reset. Each side follows
``clk_sel`` through start-up, when the core has no clock, and the core's
committed ``target_sel`` once it sees ``started``. A side whose source has
been stopped since reset takes its first samples of ``started``,
``target_sel`` and ``hold_sel`` together once its reset synchronizer lets it
go, so it follows ``target_sel`` however late its source starts and whatever
``hold_sel`` is then. The core and the root therefore act on one decision,
and a switch that the core has begun always completes, however ``clk_sel``
moves. Each input is synchronized on its own and the choice is made behind
the synchronizers on the side's own clock, so no logic joins two
asynchronous signals ahead of a first stage. ``target_sel`` is loaded with
the running source at the end of start-up, together with the rise of
``hold_sel``, and ``started`` rises 8 cycles later and 7 cycles before a
switch can lower ``hold_sel``, so a side that runs sees the choice change
while ``en_X`` is held.

A gate's enable is ``en_X & ~test_mode``, and the scan gate's enable is
``test_mode``. The core receives ``en_sys`` and ``en_vid`` through two-stage
synchronizers on ``core_clk``.

The core lowers ``hold_sel`` on a rising edge of the old source, and the old
gate closes 2.5 cycles of the old source later, or 3.5 cycles when
``hold_sel`` reaches the first stage of ``hold_X`` after the first falling
edge. ``hold_sel`` comes from a ``core_clk`` register and arrives late by the
core clock's insertion delay, which the bound of section 11.3 leaves out, so
at ss it can miss that edge. The gate never closes at another edge.

An enable changes only on its clock's falling edge, and the gate's latch holds
it while the clock is high, so every gated pulse is a whole high phase of its
source. A gate opens only after the other domain's enable has been seen low, so
the two gated clocks never overlap. No ``core_clk`` pulse is shorter than half a
``sys_clk`` period (4.63 ns). Both sources must run during a switch.

8.2 Sequence
------------

``fbc_mode_control`` runs start-up and the switch in the core domain. Its
states are given below. SWITCH stands for two states of the RTL, a wait for the
new source and a count of 16 cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - State
     - Ports
     - Leaves
   * - STARTUP
     - Every port closed
     - For RUN after 16 cycles, with ``stat_clock_sel`` and ``target_sel``
       loaded and ``hold_sel`` = 1
   * - RUN
     - Open
     - For DRAIN when ``drain_req`` is 1 or the synchronized ``clk_sel``
       differs from ``stat_clock_sel``
   * - DRAIN
     - ``s_axis_tready`` low. The AXI writer starts no new burst, completes
       every burst it has begun and collects every response.
     - For DRAINED when nothing is outstanding, three cycles after entry at
       the earliest, because a burst issued in the last open cycle is seen
       one cycle late
   * - DRAINED
     - ``s_axis_tready`` and the valids low, ``m_axi_bready`` high.
       ``stat_drained`` is 1 while ``drain_req`` is 1 and the synchronized
       ``clk_sel`` equals ``stat_clock_sel``.
     - For SWITCH with ``target_sel`` loaded and ``hold_sel`` = 0 if the
       synchronized ``clk_sel`` differs from ``stat_clock_sel`` and
       ``hold_sel`` has been 1 for 16 cycles, else for RUN when ``drain_req``
       is 0 and the synchronized ``clk_sel`` equals ``stat_clock_sel``
   * - SWITCH
     - Every port closed
     - For DRAINED when the core sees the new source's enable at 1 and the
       old source's at 0 and 16 more cycles have passed, with
       ``stat_clock_sel`` updated and ``hold_sel`` = 1

A count of the cycles since ``hold_sel`` rose holds each level of the clock
root's handshake for 16 cycles at least. A change of
``clk_sel`` that is withdrawn after the core has begun the switch shows as a
changed ``clk_sel`` in DRAINED once the switch has ended, and the core
switches back. The outcome of every withdrawal, counted at the ports, is
given in Pamba-FBC Interface, section 6.3.

The port enables and ``stat_drained`` are registered from the state, and the
ports from the enables, so ``m_axi_bready`` follows ``stat_drained`` by a
cycle. The
input enable also falls at once with ``drain_req`` or a changed ``clk_sel`` in
RUN, so ``s_axis_tready`` falls at the rising edge after the one that first
samples the request. ``stat_drained`` is 0 in SWITCH and returns to 1 in
DRAINED while ``drain_req`` is 1.

In SWITCH ``core_clk`` stops for a few cycles of each source and restarts on
the new one. Tiles in the lanes, partly received tiles and the words in staging
keep their contents across a switch, and a partly received tile resumes when
the input opens again. The handshake seen by the display subsystem is given in
Pamba-FBC Interface, section 6.

9 Test mode and scan
====================

``test_mode`` = 1 opens the ``scan_clk`` gate, closes the other two, holds every
SRAM chip select inactive in the wrappers so that shift never writes a macro,
and bypasses the core reset synchronizer. ``test_mode`` is static during a
test. It may rise in operation while ``scan_clk`` is low. The core then stops
with no short pulse, because each gate's latch holds its enable while its
clock is high.

Flip-flops are replaced by mux-scan flops after the floorplan and stitched by
location into 16 chains after a first global placement. Each chain snakes
through its own region in bands from south to north, and the chains are
numbered from west to east. The core's register groups are clock gated as
section 11.5 describes, and every core gate is open while ``scan_en`` is 1. The flip-flops of the clock root run on the source clocks and stay off the chains.
Both stages of every two-stage synchronizer into the core also stay off the
chains, because a first stage captures an asynchronous input. ``scan_en``
drives the inserted scan flops and the test pin of every core clock gate. In the RTL, ``scan_out`` is tied low until
stitching.

10 Memories
===========

10.1 Macros
-----------

Every memory uses the kit's dual-port macro, with port 0 read-write and port 1
read-only, behind a wrapper (``fbc_sram_256x32`` or ``fbc_sram_512x32``). The
eleven macros are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 8 20 20

   * - Memory
     - Macro
     - Count
     - Port 0
     - Port 1
   * - Dictionary, 64 slots x 4 rows x 192 bits
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 6
     - Writes the tile, one row every second cycle
     - Reads the rows of candidates A and B in turn, in 8 cycles
   * - Hash table, 256 buckets x 2 ways x 16 bits
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 1
     - Bucket update
     - Bucket read
   * - Staging, 512 x 128 bits
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 4
     - Commit unit writes
     - AXI writer reads

The macro instances are found by these names: dictionary
``u_verify.g_slice[m].u_slice.u_sram.u_macro`` (m = 0 to 5), hash table
``u_hash.u_sram.u_macro`` and staging ``u_staging.g_bank[m].u_sram.u_macro``
(m = 0 to 3).

10.2 Address maps
-----------------

The address maps are as follows:

* Dictionary. Row y of slot s is at address 4s + y, and macro m holds bits
  32m + 31 to 32m of the 192-bit row.
* Hash table. The address is the bucket, and the word holds way 0 in bits 15:0
  and way 1 in bits 31:16.
* Staging. The address is the FIFO position, 0 to 511, and macro m holds bits
  32m + 31 to 32m of the 128-bit word.

Each ``fbc_verify_slice`` sits beside its dictionary macro. It holds that
macro's 128 bits of two tiles, the one in verify and the one arriving, compares
them locally and writes the dictionary from the held copy. Only one match bit
per candidate leaves each slice.

The verify accesses of a tile are timed from the cycle L in which the hash unit
delivers its bucket, as given below.

=================  ==========================================================
Cycle              Action
=================  ==========================================================
L                  Candidate check, slot valid bits updated
L + 1 to L + 8     Reads A0, B0, A1, B1, A2, B2, A3, B3 (candidate and row)
L + 3 to L + 10    Row compares, one a cycle
L + 3 + 2y         Row y of the tile written into its own slot
L + 11             Record pushed into the verify FIFO
=================  ==========================================================

An ineligible candidate is not read. Every access of a tile to row y falls in
cycles L + 1 + 2y to L + 3 + 2y, and tiles are at least 8 cycles apart, so the
previous tile's write of a row is done before the next tile reads that row,
and no bypass is needed. A tile's reads and the write of its own slot never use
one address, because slot own is never a candidate, and no wrapper reads and
writes one address in the same cycle.

10.3 Read timing
----------------

The macros give read data after the falling clock edge. At 108 MHz the data
arrive 5.2 to 5.7 ns after the rising edge, which leaves about 3 ns at ss
within the 9.259 ns period. Every read data pin therefore goes straight to a
register beside the macro, clocked at the next rising edge, and the read latency
is one cycle. The macros have typical Liberty views only, so every figure that
rests on them is an estimate.

11 Clocks and modes
===================

11.1 Modes
----------

``core_clk`` is a net after the clock root, not an SDC clock, and there is no
generated clock in the clock root. Each mode sets the clock root by case
analysis, as given below. Hold uncertainty is 50 ps in every mode.

.. list-table::
   :header-rows: 1
   :widths: 10 10 36 10 11 11 12

   * - Mode
     - Core clock
     - Case analysis
     - Period
     - Setup uncertainty
     - Input delay (40%)
     - Output delay (50%)
   * - ``mode_a``
     - ``sys_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``vid_clk`` and ``scan_clk`` gate
       outputs 0
     - 9.259 ns
     - 0.28 ns
     - 3.704 ns
     - 4.630 ns
   * - ``mode_b``
     - ``vid_clk``
     - ``test_mode`` = 0, ``scan_en`` = 0, ``sys_clk`` and ``scan_clk`` gate
       outputs 0
     - 13.468 ns
     - 0.40 ns
     - 5.387 ns
     - 6.734 ns
   * - ``shift``
     - ``scan_clk``
     - ``test_mode`` = 1, ``sys_clk`` and ``vid_clk`` gate outputs 0
     - 40.0 ns
     - 1.0 ns
     - 16.0 ns
     - 20.0 ns

Every mode creates ``sys_clk`` and ``vid_clk`` on their ports, because the
clock root's synchronizers run on them in every mode. Of the three modes only
``shift`` creates ``scan_clk``, and the other two hold the ``scan_clk`` port at
0. In ``shift``, ``scan_en`` is not set by case analysis. It is timed as an
input at 40% of the ``scan_clk`` period, so its buffer tree and the capture
paths are checked there. ``rst_n`` is timed in the same way in ``shift``,
where test mode lets it act on the core flops directly, so its reset tree is
checked for recovery and removal against ``scan_clk``. The layout flow uses a
fourth set of its own, which
times the core on ``sys_clk`` as in ``mode_a``, also creates ``scan_clk``,
times ``scan_en`` as an input and leaves ``test_mode`` untimed.

11.2 Uncertainty by clock
-------------------------

In each mode every clock takes the mode's setup uncertainty, or that of its own
mode if it is larger. The resulting setup uncertainties are given below.

=============  ==========  ==========  =========
Clock          ``mode_a``  ``mode_b``  ``shift``
=============  ==========  ==========  =========
``sys_clk``    0.28 ns     0.40 ns     1.0 ns
``vid_clk``    0.40 ns     0.40 ns     1.0 ns
``scan_clk``                           1.0 ns
=============  ==========  ==========  =========

11.3 Ports and crossings
------------------------

Input delays are 40% and output delays 50% of the period of the mode's core
clock, referred to the mean clock arrival over every register of that clock,
as the sign-off measures it at each corner. A register's arrival is that of
its active edge at the clock pin, midway between the early and the late
arrival with the derates of section 11.4, and the clock gates and SRAM macros
are not counted. The constraints name the register whose arrival lies nearest
that mean at each corner as the reference of their input and output delays,
and the hand-off constraints stop with an error when the reader names no
corner. The mean arrivals of the release 1.4 layout are given below, each
with the mode's own constraints and the corner's parasitics (sign-off, run
020).

==========  ============  ==========  ==========  ==========
Mode        Clock         ss          tt          ff
==========  ============  ==========  ==========  ==========
``mode_a``  ``sys_clk``   3.380 ns    1.920 ns    1.317 ns
``mode_b``  ``vid_clk``   3.416 ns    1.943 ns    1.334 ns
``shift``   ``scan_clk``  3.395 ns    1.932 ns    1.328 ns
==========  ============  ==========  ==========  ==========

A port register therefore has about 60% of the period after the input delay
and 50% before the output delay, less its own distance from the mean. Every
output comes straight from a register, and the stream and AXI handshakes use
register slices so that no ready signal is combinational.

Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and outputs carry 10 fF.
The synchronizers and ``clk_sel`` are bounded by
``set_max_delay -ignore_clock_latency`` of at most one ``sys_clk`` period
(9.259 ns), with ``set_false_path -hold``, and so is ``rst_n`` in modes A and
B. In ``shift``, ``rst_n`` is a ``scan_clk`` input with the 40% input delay,
and the core flops, which it reaches directly in test mode, check its recovery
and removal. So do the two flops of the core's reset synchronizer, which run
on ``scan_clk`` in ``shift``. Since ``rst_n`` may change at the ``scan_clk``
edge, each of their reset pins takes two ``clkdlybuf4s50_1`` delay cells,
added by the layout's ECO stage, to meet removal. The reset synchronizers of
the ``sys_clk`` and ``vid_clk`` halves of the clock root take the release
asynchronously, and ``test_mode`` closes their gates, so the recovery and
removal arcs of their four flops are disabled in ``shift``. The clock-domain crossings are
the synchronizers of sections 7 and 8.1 and no others.

11.4 Derates and transitions
----------------------------

Cell and net delays take a derate of 5% either way. The SRAM macros have a
typical view only, so their cell delays take 10% either way. Their address and
mask pins are characterized for input transitions of up to 0.04 ns, which no
cell meets at ss, so every net is held to a transition of 0.75 ns, half the
limit of the cell library, and the sign-off configuration records those pins
with that reason.

The 10% derate is the sign-off basis, but the kit's standard cells move much
further between corners. Their delays, read from the kit's Liberty for the
cell types on the SRAM paths, are 1.653 times the typical at ss and 0.681
times at ff. With the macro's delays and checks scaled by those ratios, and
the 5% derate on top, every path into and out of an SRAM still has positive
slack in every mode (run 007, ``make report-sram-corners``). The smallest
margin is +1.471 ns, on setup from a macro's read data in mode A at ss,
against +1.768 ns with the 10% derate. That path class would fail only if the
macro's clock-to-output delay at ss reached about 4.9 times its typical value.
Hold into a macro at ff keeps +0.202 ns, and would fail only if the macro's
true hold time at ff exceeded +0.164 ns. The block needs no change for either
figure, but they rest on the standard cells' ratio and not on a view of the
macro at those corners. Those figures are of the release 1.0 layout. The
analysis is now a step of ``make signoff``, and on the release 1.4 layout its
least setup margin is +2.331 ns and its least hold margin
+0.171 ns, with the cells' ratio of 1.653 at ss and 0.681 at ff (run 020).

11.5 Clock gating
-----------------

Every group of 16 or more core registers that load on one common enable is
clocked through its own latch clock gate (``sky130_fd_sc_hd__sdlclkp_4``,
wrapped by ``fbc_clock_gate``) on ``core_clk``, and its registers are plain
flip-flops with no enable. The gate's ``GATE`` pin takes the enable, ``SCE``
takes ``scan_en`` and ``CLK`` takes ``core_clk``. The gated groups are given
below with the registers behind each gate.

===========  ==========================================  ================  =====
Unit         Enable                                      Registers a gate  Gates
===========  ==========================================  ================  =====
Lane         ``load``, beat bit and slot (tile store)    96                96
Lane         ``write_select`` bit (code buffer)          64                144
Lane coder   ``pixel_valid`` (history, gradient)         240               6
Lane packer  ``place_valid`` (accumulator)               64                6
Distributor  ``accept`` (lane beat)                      129               1
Hash         ``hv_beat_valid`` (fold)                    32                1
Hash         ``tile_done`` (tag, bucket)                 17                1
Hash         ``check_step`` (update)                     40                1
Verify       ``hv_beat_valid``, beat bit, buffer         96 or 118         16
Verify       ``combine_valid``, entry bit (FIFO)         23                14
Commit       ``merge_valid`` (accumulator)               127               1
Commit       ``merge_valid`` and ``merge_emit`` (push)   128               1
AXI writer   ``push``, entry bit (prefetch FIFO)         128               4
AXI writer   ``push``, entry bit (command FIFO)          35                4
AXI writer   ``push``, entry bit (row FIFO)              31                4
===========  ==========================================  ================  =====

The synthesis of release 1.1 has 300 such gates, which clock 23,407 of its
31,825 registers. The two verify gates of beat 7 also clock the tile tags,
hence 118 registers. The registers below are not gated and keep their enable
flip-flops where they have an enable:

* groups under 16 registers,
* the ingress skid and head registers and ``m_axi_wdata``, whose enables run
  6 to 8 levels of logic deep,
* FIFO entries under 16 bits wide, so the response FIFO is not gated,
* registers with a reset.

Each gate's test pin is ``scan_en``, so every core gate is open while the
chains shift and follows its enable in capture. ``test_mode`` reaches no core
gate, and no gate is clocked by another. The design plan asks that an enable
come from registers or ports through at most two levels of logic, not
counting buffers and inverters, so that it settles early in the low phase of
``core_clk``. An enable that would need the decode of an index or a pointer
takes one bit of a register that holds that decode instead:

* ``lane_beat_hot``, the one-hot decode of the lane beat index, is written
  with ``lane_beat_index`` in the distributor, and the tile store and held
  row gates take its bit of their beat,
* ``write_hot``, a one-hot copy of the write pointer, advances with the
  pointer in the verify FIFO and in each gated FIFO, and each entry's gate
  takes its bit,
* ``beat_first``, which is ``beat_index`` equal to 0, is written with
  ``beat_index`` in the ingress and opens the distributor's beat gate,
* the AXI writer issues on ``axi_hold`` low alone, since mode control lowers
  it only in its run state, in which ``port_open`` is high.

Every register of the design before these copies holds the same value in
every cycle, and ``make check-invariants`` proves by induction, unit by unit
with free inputs, that each copy equals what it stands for (section 15). The
deepest enable of the synthesized netlist is then 2 levels.

``make check-gate-enables`` checks the synthesized netlist. It fails on a test
pin other than ``scan_en``, a test pin on ``test_mode``, a gate clocked by
anything but ``core_clk`` or fewer than 300 gates, and prints the deepest
enable, which ``make gate-enable-depth`` holds to two levels.

The sign-off's slack check times every gate's enable against the clock at
its pin, in every mode and at every corner. On the
release 1.1.1 layout the worst enable setup slack is +2.502 ns, in mode B at
ss at the clock root's ``sys_clk`` gate, from ``sys_enable``. Among the core
gates it is +2.573 ns, in mode A at ss, from ``u_distributor.lane_load[0]``
to a copy of a tile slot gate of lane 0. The worst enable hold slack is
+0.203 ns at ff in every mode, from ``place_valid`` of lane 3's packer to a
copy of its gate (sign-off timing reports, run 016).

12 Floorplan
============

12.1 Die size
-------------

The macro area follows from the macro views:

* 7 x 479.78 x 397.5 um = 1.335 mm\ :sup:`2` for the 256x32 macros,
* 4 x 683.1 x 416.54 um = 1.138 mm\ :sup:`2` for the 512x32 macros,

which is 2.473 mm\ :sup:`2`. The plan sized the outline at 2830 x 2180 um for
about 0.9 mm\ :sup:`2` of standard cells. The six-lane netlist of the trial
synthesis has 1.213 mm\ :sup:`2` of cells (section 14), so the placed area is
3.686 mm\ :sup:`2`, and 55% starting utilization needs a core of
6.702 mm\ :sup:`2`. At 1.30:1 that is 2951.7 x 2270.6 um. The rows start
5.06 um (11 sites) and 5.44 um (two rows) inside the die, which gives
2961.8 x 2281.4 um, rounded up to 2970 x 2285 um (6.79 mm\ :sup:`2`, within the
7 mm\ :sup:`2` limit). The core is then 2959.88 x 2274.12 um
(6.731 mm\ :sup:`2`), and the starting utilization is 54.8%. The outline is
fixed at RTL freeze. The floorplan check holds the die and core to it, applies
the rule of 55% within one point to the netlist that the outline was frozen
on (54.82%), and holds the placed utilization to 68% at most. It prints the
utilization of the netlist that it is given beside that figure. The clock
gates of release 1.1 take the enable muxes out of 23,407 registers, and its
gated netlist starts at 51.43% in the same outline.

12.2 Macro placement
--------------------

Macros are placed from the data flow, which runs from west to east. Pixels
enter on the west edge, the hash table sits near the ingress, the dictionary
rows bound a centre band that holds the lanes, and the staging column stands
before the memory port on the east edge. The placement is given below, with
lower-left corners in um.

.. list-table::
   :header-rows: 1
   :widths: 20 46 34

   * - Macros
     - Place
     - Orientation
   * - Dictionary 0 to 2
     - North row, x = 80, 659.78, 1239.56, y = 1804.7
     - MX
   * - Dictionary 3 to 5
     - South row, x = 80, 659.78, 1530, y = 79.7
     - R0, R0, MY
   * - Hash table
     - West edge, x = 80, y = 700.7
     - R0
   * - Staging 0 to 3
     - East column, x = 2090, y = 1737.36, 1199.16, 660.96, 122.76 from the top
     - MX, R0, MX, R0

In R0 a macro has the read data and read clock of port 1 on the north face,
the data of port 0 on the south face, and address and control pins on the
south, west and east faces. The dictionary rows turn their read faces toward
the core, where the verify slices sit along the inner faces, and dictionary 5,
east of the die centre, is mirrored to bring its clock pins toward the centre
and shorten the clock tree. The staging column alternates, so the channels
between staging 0 and 1 and between 2 and 3 carry read data east to the AXI
writer, and the top, middle and bottom channels carry write data from the
commit unit. Only R0, MX, MY and R180 are used, because the macros' met4 supply
stripes must stay vertical to cross the met5 straps. The top edge of every
macro lies 1.1 um above a multiple of the 6.9 um routing grid, where the SRAM
pins were seen to route.

The AXI writer sits at the centre of the strip east of the staging column, next
to its pins, and the commit unit sits west of the column. The verify slices lie
along the inner faces of the dictionary rows, with slice 3 in the channel below
the hash table.

12.3 Channels
-------------

The pins of the two ports lie on all four faces of a macro, and both ports of
every macro are used, so every face of every macro has a routing channel. The
channels that follow from the placement are listed below. Every macro has a
halo of 10 um, no channel is narrower than 60 um, and channels of 150 um or
less get a soft placement blockage.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Channel
     - Width
     - Use
   * - North of the north row, south of the south row
     - 82.8 um, 79.7 um
     - Dictionary write data
   * - West margin
     - 80 um
     - Control pins of the west macros
   * - Between macros of a dictionary row
     - 100 um
     - Control pins
   * - Between the hash table and dictionary 3
     - 223.5 um
     - Verify slice 3
   * - Between the hash table and the north row
     - 706.5 um
     - West pins and ingress
   * - Between dictionary 4 and 5
     - 390.4 um
     - South pins and clock root
   * - Between dictionary 5 and staging 3
     - 80.2 um
     - Control pins
   * - Between the staging macros
     - 121.7 um
     - Staging data
   * - Above staging 0, below staging 3
     - 131.1 um, 122.8 um
     - Staging data
   * - East of the staging column
     - 196.9 um
     - AXI writer
   * - Between the north row and the staging column
     - 370.7 um
     - Commit unit to staging

12.4 Pins
---------

Pins are placed by side and by interface, evenly over the spans given below.
Pins on the west and east edges are on met3, and pins on the south edge are on
met2.

.. list-table::
   :header-rows: 1
   :widths: 22 20 43 15

   * - Edge
     - Span
     - Ports
     - Pins
   * - West, above the hash table
     - y = 1210 to 1690 um
     - ``s_axis_*``
     - 101
   * - East, centre
     - y = 943 to 1343 um
     - ``m_axi_*``
     - 198
   * - South, between dictionary 4 and 5
     - x = 1233 to 1437 um
     - ``sys_clk``, ``vid_clk``, ``scan_clk``, ``clk_sel``, ``drain_req``,
       ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``,
       ``stat_*``
     - 45

The clock root's cells are placed in the rows above the clock pins, within
50 um of them.

12.5 Layers and grid
--------------------

Signals route on met1 to met4. The power grid is built as follows:

* met1 rails of 0.48 um along the cell rows,
* met4 stripes of 1.60 um at a pitch of 54.28 um, offset 13.57 um,
* met5 straps of 3.20 um at a pitch of 54.40 um, offset 27.20 um, which run
  to the west and east edges,
* a grid over each SRAM that joins its met4 supply rings to the met5 straps.

``VPWR`` and ``VGND`` have a pin at each end of every met5 strap on the west and
east edges, where the supply is fed.

13 Budgets
==========

13.1 Insertion delay and skew
-----------------------------

The insertion delay must be 4.0 ns or less from each clock port to every
register and SRAM clock pin in modes A and B, to match the trees of the
neighbouring blocks. It is judged at ss with the 5% late derate. The clock
root is placed within 50 um of the clock pins at the middle of the south edge.
The northern corners lie 3.6 mm (west) and 3.9 mm (east) of Manhattan distance
from those pins, so no register may sit in them. The plan's budget is given
below.

===============================================  ==========
Stage at ss                                      Delay
===============================================  ==========
Clock root (gate and OR)                         0.7 ns
Trunk, clkbuf_16 on met3 and met4, wide rule     2.0 ns
Leaf levels                                      0.8 ns
Sum                                              3.5 ns
With the 5% late derate                          3.7 ns
===============================================  ==========

This leaves 0.3 ns of margin. The trunk is built of
``sky130_fd_sc_hd__clkinv_16``, which takes 0.3 to 0.55 ns a stage at ss on
these loads where a ``clkbuf_16`` takes 0.5 to 0.7 ns. A root driver abutting
the combiner (section 8.1) drives the way to the middle of the die, and an H-tree of three
levels branches from there to the taps, on met3 and met4 at twice the usual
width and spacing. The root driver and the three levels invert four times,
so the taps see the clock's own edge, and the flow stops on an odd count of
inversions. The trunk of the release 1.1.1 layout has 216 cells. The leaf
level with its clock gates is given in section 13.2. Leaves that arrive early
are evened out by delay cells, judged on both the rising and the falling
edge. Skew within ``core_clk`` must
be 0.6 ns or less in each mode, shift included. Both figures
are measured on every routed layout by the clock latency check, in modes A and
B and in shift at the slow, typical and fast corners, each with its own
extracted parasitics. The insertion limit binds in modes A and B, and in shift
the insertion delay is reported for information. The results are kept in the
run records (``runs/``), and the measured arrivals are published in Pamba-FBC
Integration Notes, section 5.

13.2 Clock gates in the tree
----------------------------

Every leaf of the tree is a clock gate. Each of the 300 RTL gates of section
11.5 is copied once for every cluster of at most 8 of its registers within
150 um (half the width plus half the height of the cluster), and each copy is
placed at its cluster's middle in place of the leaf buffer that the cluster
would otherwise have. A gated register therefore passes as many stages as a
plain one, and the gates add no stage to the insertion delay. The copies of
one gate share its enable and test pin, so they open and close together.

A ``sdlclkp_4`` with 8 registers and their wire leaves in 177 ps at ss and
106 ps at tt, inside the flow's leaf limit of 0.18 ns at ss and the
sign-off's 150 ps of clock slew at tt. A copy still over the leaf limit in
the first estimate of the tree is split in two. No buffer or inverter follows
a gate, since a stage there would delay its registers against the others and
an inverter would hand them the falling edge.

The registers without a gate and the SRAM clock pins hang on the same cell,
``sdlclkp_4``, or ``sdlclkp_2`` for 3 registers or fewer, with its enable tied
high through a ``conb_1``. The balance reads both edges and adds delay cells
to early leaves.

Each stage changes the duty of ``core_clk`` by the difference between its two
edges, which depends on its input slew and its load, so two equal cells do
not cancel. On the release 1.1.1 layout a ``sdlclkp_4`` leaf takes -84 to
-4 ps off the high phase at ss and adds -15 to +31 ps at tt and +1 to
+37 ps at ff, and the branch inverters -37 to +49 ps over the corners
(``checks/clock_stages.tcl``, run 015). A ``sdlclkp_2`` whose rising output
lags its falling one by more than 10 ps at tt shortens its registers' high
phase there, and ``sdlclkp_4`` at that load lags the other way. The layout's
ECO stage therefore measures every ``sdlclkp_2`` leaf on the routed layout's
own extraction at tt and makes those that lag by more than 10 ps
``sdlclkp_4`` (184 of 963 on the layout of release 1.3, which release 1.4
keeps, run 020).

The tree of the release 1.3 layout, which release 1.4 keeps, holds 7,613
clock gates on 355 taps. In mode A at ss its insertion delay is 3.745 ns
(minimum 3.389 ns, mean 3.558 ns), in mode B 3.783 ns, and the skew 0.355,
0.236 and 0.172 ns at ss, tt and ff (``make check-clock``, run 020).

At global route the flow logs the latest register clock pin of the tree
against a trial bar of 3.80 ns. The line is logged and is not a stop, since
the flow goes on whether the tree is within the bar or over it, and no check
reads it. The bar leaves room under the 4.0 ns limit for the 0.06 to 0.10 ns
by which the global-route estimate came under the extracted tree and for the
0.09 ns that the leaf ECO added. The placement estimate came 0.11 to 0.39 ns
under the extracted tree, since the branch nets extract at several times the
estimate's resistance (runs 013 and 015), and it was not calibrated. The
insertion limit is held on the extracted layout by the clock latency check.

The flow's leaf slew limit of 0.18 ns at ss stands for the sign-off's 150 ps
at tt. A leaf that leaves in 177 ps at ss leaves in 106 ps at tt, and the rest
is kept for the extracted wire.

13.3 Memory port bandwidth
--------------------------

Noise frames, coded raw, need 776 bits every 8 cycles, which is 0.76 words a
cycle on the W channel. With a write response latency of 100 cycles one
outstanding burst of 16 beats gives only 0.16 beats a cycle. The AXI writer
keeps up to 6 bursts outstanding (Pamba-FBC Interface, section 4.3). Each
burst then holds its place for its 16 beats and the 100 cycles of latency,
so 6 bursts carry 96 beats in about 116 cycles, 0.83 beats a cycle, which
still covers the 0.76 of raw tiles. The 8 bursts of release 1.1.1 covered
128 beats in that time and left the W channel as the limit at one beat a
cycle.

13.4 Power and IR drop
----------------------

The plan estimated 128 mW, 88 mW for the macros (8 mW each) and about 40 mW for
the logic. The routed block of release 1.0.1 drew 432.2 mW on the workload in
mode A at the typical corner, 175.9 mW of it in its 31,800 registers and 93%
of that at their clock pins, since 23,730 of them were enable flops clocked on
every edge. Release 1.1 therefore gates the core's register groups (section
11.5). Its goal is 330 mW or less in mode A at the typical corner, a goal of
the sign-off configuration and not a locked limit.

The power measured on the testbench's workload is given below for the release
1.4 layout at the typical corner (``tt_025C_1v80``, 1.80 V) and the fast corner
(``ff_n40C_1v95``, 1.95 V, -40 C), from ``make report-power`` on the release
build (run 020), beside the figures of the 1.0.1 layout (run 008). The
activity comes from the same build's sign-off, a gate-level simulation of the
workload test in mode A at 108 MHz. Mode B was not simulated. Its figures are
scaled from the mode A workload, with the same work in every ``core_clk``
cycle at 74.25 MHz, since the core takes a beat a cycle whichever source
drives it. A pin on a clock that has a measured activity keeps it in mode
B, scaled per ``core_clk`` cycle like the data pins, so the clock pins behind
the gates are not taken as always running. Each SRAM counts what its typical view gives and the 8 mW
that the specification allows it for IR analysis. The clock tree group holds the
trunk, the delay cells of the balance and the clock root with its three gates,
and the clock gates group holds every gate of the tree, the copies of the 300
core gates and the leaves with their enable tied high.

The following table gives the power by group in mW and the supply current at
the typical corner.

===============================  ===========  =============  ===========  =============
Group                            Mode A       Mode A, 1.0.1  Mode B       Mode B, 1.0.1
===============================  ===========  =============  ===========  =============
SRAMs, views and 8 mW allowance  141.0        141.0          124.5        124.5
Clock tree and clock root        43.7         81.4           30.0         56.1
Clock gates                      44.6         0.0            30.7         0.0
Registers                        54.9         175.9          37.7         121.2
Registers, at their clock pins   46.4         162.9          31.9         112.2
Other logic                      30.2         33.9           20.7         23.3
Total                            314.3        432.2          243.6        325.1
Supply current                   174.6 mA     240.1 mA       135.4 mA     180.6 mA
===============================  ===========  =============  ===========  =============

The following table gives the same figures at the fast corner.

===============================  ===========  =============  ===========  =============
Group                            Mode A       Mode A, 1.0.1  Mode B       Mode B, 1.0.1
===============================  ===========  =============  ===========  =============
SRAMs, views and 8 mW allowance  165.4        165.4          146.0        146.1
Clock tree and clock root        49.8         93.5           34.2         64.5
Clock gates                      54.3         0.0            37.3         0.0
Registers                        63.4         203.2          43.6         140.0
Registers, at their clock pins   53.8         188.1          37.0         129.6
Other logic                      32.9         37.1           22.7         25.5
Total                            365.8        499.3          283.8        376.1
Supply current                   187.6 mA     256.0 mA       145.5 mA     192.9 mA
===============================  ===========  =============  ===========  =============

The SRAMs have a typical view only. At the fast corner their share is the
view's figure at 1.8 V with its dynamic power and the 8 mW allowance scaled by
(1.95 / 1.8)^2, and it is an estimate. The current of mode A at the fast
corner, 187.6 mA, is the largest of the four. Mode B draws 25.1% less than
release 1.0.1 at the typical corner and 24.5% less at the fast corner. The
sign-off's own figure for mode A at the typical corner is 314.3 mW (run 020),
against 432.1 mW for release 1.0.1 (run 010) and the goal of 330 mW.

Static drop must be 3% or less on each rail, which is 54 mV. The block is one
level, so the whole limit applies to its own grid from the feed points. At the
mode A typical power of the release 1.4 layout the sign-off measured
13.2 mV (0.73%) on ``VPWR`` and on ``VGND`` (run 020), against 19.0 mV (1.06%) on
``VPWR`` at 432.1 mW on the 1.0.1 layout (run 010). The drop was not analysed
at the fast corner's current. The macro figures rest on the typical-only views
and are estimates.

14 Size
=======

The plan's estimate of standard cells per unit is given below.

=============================================  ===============
Unit                                           Estimated cells
=============================================  ===============
Lanes, 5 x 11,000                              55,000
Ingress, distributor, configuration            5,000
Hash and verify                                9,000
Commit, staging control, AXI writer            12,000
Clock root, resets, status                     1,000
Total                                          82,000
=============================================  ===============

``LANES`` was set to 5 or 6 after trial synthesis, whichever came nearer the
planned 85,000 cells. The trial synthesis of the whole block at ss, 1.60 V,
100 C gave the counts below.

=========  ========  ===========  ======================  =======================
``LANES``  Cells     Flip-flops   Cell area               Macro area
=========  ========  ===========  ======================  =======================
5          65,944    27,425       1,048,299 um\ :sup:`2`  2,473,142 um\ :sup:`2`
6          75,919    31,793       1,212,992 um\ :sup:`2`  2,473,142 um\ :sup:`2`
=========  ========  ===========  ======================  =======================

Six lanes come nearer 85,000 cells, so ``LANES`` is 6, and each lane has 48
cycles a tile. A lane adds 9,975 cells, most of them the flip-flops of its two
tile stores and two code buffers. The cell area is 35% above the plan's
0.9 mm\ :sup:`2`, which is why the outline of section 12.1 is larger than the
plan's. The synthesized netlist must stay below 152,000 cells, twice the
76,000 cells that six lanes gave at trial synthesis. The synthesis
and layout records are kept in ``runs/``.

14.1 RTL freeze
---------------

The RTL was frozen at commit 959e179. Its synthesized netlist at the slow
corner has 76,055 cells with 1,215,249 um\ :sup:`2` of cell area beside the
2,473,142 um\ :sup:`2` of macros. At 55% starting utilization and 1.3:1 that
gives the outline of section 12.1, 2970 x 2285 um, with a core of
6.731 mm\ :sup:`2` at 54.8%. The outline is fixed from this commit on. A later
RTL change needs a reason from a report, a review or a failing test.

15 Verification
===============

A reference model in Python codes frames as this specification states. A
decoder in the model restores every row from its row-table entry with an empty
dictionary, which shows that the format is lossless and restartable at any row.
The model has no lanes.

The self-checking testbench is written from this specification and from
Pamba-FBC Interface, and runs the cases that the model generates. Every run
checks every memory write and row-table write against the model, the AXI and
stream protocol, the exact start-up length, that the ports stay closed in
reset, that no control output is unknown after reset, the drain handshake, the
``stat_frame_done`` count, ``stat_error`` and ``stat_idle`` at the end. A case
split into phases runs them in order with a reset between phases. The runs are
selected by ``+test=NAME`` and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Stimulus and purpose
   * - ``workload``
     - Frames that mix flat, repeated, gradient and noise tiles with
       ``s_axis_tvalid`` high on every cycle. It prints
       ``FIGURE pixels_per_cycle``, which is 4 x accepted tile beats over the
       cycles in which a tile beat was offered, from the first accepted tile
       beat to the last, and must be 4.0 or more. Reset release and
       configuration beats are not counted.
   * - ``noise``
     - Two phases. Noise frames and one-tile frames with four memory stalls of
       2,100 cycles, which fill staging and its frame records. Then residual
       tiles that arrive faster than the memory takes their words, so a lane
       codes one half while its other half holds a result.
   * - ``back_to_back``
     - Back-to-back frames with new base addresses and dictionary enables,
       input gaps and memory stalls
   * - ``dict_off``
     - Repeated tiles with the dictionary disabled, and an error response to
       the fourth burst
   * - ``malformed``
     - Eight phases, one input fault each: data beats while waiting, a start
       of frame inside a frame, a configuration flag in mid-tile, a
       configuration beat without ``tlast``, a width or height of 0,
       ``tlast`` before beat 7, no ``tlast`` on beat 7, and a clean phase
   * - ``reset``
     - A reset in mid-burst, then beats that wait at the ports through reset
       and are offered in the first cycle after release. Then the ``replay``
       case (32 rows of one tile, with a W stall of 300 cycles), first after a
       reset of the idle block and then after a reset at each of 16
       consecutive cycles in mid-frame. Every run is compared with the first,
       output by output and cycle by cycle. Then a frame whose last response
       is taken just before ``test_mode`` rises, a test-mode phase in which
       only ``scan_clk`` may clock the core, its first reset has no clock edge
       and the ports open at its 18th edge, and a last phase in operation.
   * - ``switch``
     - Six parts, each opened by a reset, with switches with ``drain_req`` in
       mid-tile, at a tile boundary and with bursts outstanding, one switch
       by ``clk_sel`` alone, drains without a switch on either clock, a reset
       with ``clk_sel`` = 1, and one stray response of each kind below. It
       ends with the withdrawals of the ``withdraw`` run and the 18 switches
       to a stopped source that ``+test=late_start`` runs alone.
   * - ``withdraw``
     - The 36 withdrawn changes of ``clk_sel`` alone, also run at the end of
       ``switch``, so that the sign-off's twelve runs include them
   * - ``latency100``
     - The ``noise`` cases with every write answered 100 cycles late
   * - ``odd_frames``
     - Frames of 35 tiles, which do not line up with six lanes, with drains at
       random points
   * - ``wide``
     - Two rows of 66 tiles for the own-slot rule and no copy across rows
   * - ``config_twice``
     - A second configuration packet that overwrites the pending one, and one
       configuration for two frames
   * - ``verify_order``
     - Rows ``B X X Y`` and a coloured bar over three tile columns, hash
       collisions, a bucket eviction, and tile pairs of one bucket and tag that
       differ only in one dictionary macro's share of one row

The ``withdraw`` run is not among the twelve runs of the sign-off, which
allows no more, and its stimulus runs there at the end of ``switch``. From
each source it withdraws a change of ``clk_sel`` 1 to 9 cycles after the
change, on an idle block and on one whose drain two held write responses
keep open, 36 cases in all. For each it works out the cycles e and f of
Pamba-FBC Interface, section 6.3, from what it sees at the ports, and expects
either a drain without a switch or a switch and a switch back, with
``stat_clock_sel`` changing at the stated ends of the switches and
``m_axi_bready`` following it. Each case ends with the input open at a rising
edge of the source that ``clk_sel`` names, ``stat_clock_sel`` equal to
``clk_sel``, and a one-tile frame checked word by word.

The switches to a stopped source, also run alone with ``+test=late_start``,
are 18 switches with ``drain_req`` at 1 and ``stat_drained`` at 1, each from a
reset of its own with the new source held low from before ``rst_n`` rises: from
``sys_clk`` with ``vid_clk`` stopped and from ``vid_clk`` with ``sys_clk``
stopped, the stopped source started in the cycle of the change of
``clk_sel`` or one or two cycles before it, and the change withdrawn 1, 2 or 3
cycles after it. Each must give the switch and the switch back of Interface
6.3 with e = c, end with ``stat_clock_sel`` equal to ``clk_sel``, open the
ports at a rising edge of that source once ``drain_req`` falls, and pass a
frame checked word by word.

The first stray response after each reset of ``switch`` is of one kind,
given below, and the run fails if it is of another or never comes. Each must
leave ``stat_error`` low in the cycle after it is taken and high in the
second, as Pamba-FBC Interface, section 4.3, gives.

==============  ================================================================
Kind            How it is offered
==============  ================================================================
switch-drained  after ``m_axi_bready`` falls in SWITCH, taken in DRAINED
in-reset        while ``rst_n`` is low, taken when ``m_axi_bready`` first rises
after-reset     after ``rst_n`` rises, before the ports open
run             in RUN with the stream paused, so that no burst is issued
slverr          as ``run``, with SLVERR
issue-cycle     timed by the memory model into the cycle that issues a burst
==============  ================================================================

The memory model fails a run with more than 6 bursts open and prints each
run's peak. ``latency100``, the run that opens the most, must reach exactly
6.

The project's own scripts cover the rest:

* ``tests/switch`` simulates the synthesized and the routed netlist through
  18 clock switches under traffic, with ``drain_req`` and by ``clk_sel``
  alone. Two of them follow changes of ``clk_sel`` withdrawn after the core
  has begun the switch, 5 cycles after the change from ``sys_clk`` and 8
  from ``vid_clk``, and two are the switches back, and one change withdrawn
  after 4 cycles under traffic must give a drain without a switch, with
  ``hold_sel`` and ``stat_clock_sel`` still. The last two follow a reset with
  ``vid_clk`` stopped: with ``drain_req`` at 1 and ``stat_drained`` at 1,
  ``vid_clk`` starts in the cycle of a change of ``clk_sel`` that is withdrawn
  a cycle later, and the block switches to ``vid_clk`` and back. Eight switches are placed where an edge of one source falls within
  0.5 ns of an edge of the other, one for each order of the two edges at the
  gate closing and at ``hold_sel``, from either source. A switch placed at the
  gate closing assumes the closing last seen on its old source, and the
  earlier edge before any was seen. It checks every write on both sides of
  each switch, prints the phases of every switch and the edge at which its old
  gate closed, and fails on a closing outside the two edges of section 8.1, on
  any ``core_clk`` phase shorter than half a ``sys_clk`` period (4.6295 ns)
  and on any switch phase shorter than the steady phase of its source. It also
  asserts that ``hold_sel``, ``target_sel``, ``started``, ``sys_enable`` and
  ``vid_enable``, whose hold checks into their synchronizers the constraints
  cut, each hold for at least 16 ``core_clk``
  cycles after every change (the shortest seen is 16, ``hold_sel`` before a
  switch back), and that ``started`` changes once after each reset. Source clocks whose edges never come within 2 ns of each
  other must fail its coverage, a run that asks for 17 cycles of hold must
  fail, and so must a netlist with four stages in the ``sys_clk`` side's
  ``hold_sel`` synchronizer, whose gate closes 4.5 cycles after ``hold_sel``
  falls, a netlist whose target synchronizers take ``clk_sel``, which
  hangs at the first late withdrawal, and a netlist whose ``started``
  synchronizers take ``hold_sel``, which hangs there too.
* The same bench also runs the routed netlist with the layout's delays, written
  as SDF by the timing tool from the extracted parasitics of the slow or the
  fast corner. The SRAM models then give read data after the derated read arc
  of their Liberty view. With delays, every steady phase at the clock root's
  output differs slightly from half the source period. The timed runs fail
  on any switch phase under the steady phase of its own source, less 10 ps,
  and on every other check of the bench, and print the shortest ``core_clk``
  phase. The steps ``switch-pulse-slow`` and ``switch-pulse-fast`` hold that
  phase to 4.6295 ns, and a shortfall stays open only where the list of open
  items holds a row for it with a figure no better than the run's. Timing
  checks only report, and a violation counts as a failure unless it is at a
  synchronizer's input. A variant with plain AND gates in place of the latch
  clock gates must fail the steady-phase rule on a cut phase, and a variant
  with the OR3 combiner of release 1.0 must fail the half-period step. The
  port budgets count from the mean clock arrival over every register of the
  core clock (section 11.3), so in a timed run the stream and memory models
  follow each source delayed by that mean, which the timing session that
  writes the delays measures at the corner with the constraints of the mode
  that runs on the source, mode A for ``sys_clk`` and mode B for
  ``vid_clk``. The models then drive the inputs half a period after the core
  clock edge, which leaves the block less time than its input budget. The
  handshake assertion runs in these runs too, and a run in which it checks
  fewer than 32 changes fails. On the release 1.4 layout the shortest
  ``core_clk`` phase is 4.6245 ns at ss and at ff (run 020). The SRAM read delay of these runs
  is the typical arc with the 10% derate, not the ratio of section 11.4.
* ``tests/scan`` shifts patterns through all 16 chains of the stitched
  netlist.
* ``tests/xprop`` runs a four-state simulation of the RTL and of the netlist
  from reset through one frame, and fails on any unknown control output after
  reset.
* ``checks/floorplan_check.py`` holds a placed or routed layout to the figures
  of section 12 and the scan rules of section 9, which stand in the script:
  the outline, utilization, macro places and orientations, channels, pin
  sides and spans, routing layers, power grid and scan chains. A chain link
  must pass an even number of inverters, or the chain file must record its
  inversion. The check reads the flow's settings only for the kit's LEF paths,
  and for the routing layers of a layout that is not yet routed. Pixel pins
  moved to the east edge, one pin moved to the north edge and an extra
  inverter in a chain link must each make it fail.
* ``checks/clock_latency.tcl`` measures insertion delay and skew in modes A
  and B and in shift at the slow, typical and fast corners, with the clock
  pins of the clock gates apart from the registers. It also prints the steady
  ``core_clk`` phases from ``sys_clk`` at the combiner's output and the
  shortest at any register. The steps ``clock-root-phase`` and
  ``clock-sink-phase`` hold both at each corner to half a ``sys_clk`` period
  and to their rows (section 8.1). A chain of delay cells in front of one
  register must make the check and the sink-phase step fail, and the release
  1.1 figures must fail the slow-corner steps (``make test-figure-bars``).
* ``checks/clock_stages.tcl`` gives both edges' arrivals through each clock
  stage and the change each makes in the duty, and ``make
  report-clock-root`` times every input stage of the combiner on each input,
  in place on the routed layout. The sweep fails when a variant has no
  figure, for example a cell that the kit lacks.
* ``checks/gate_enables.py`` holds the clock gates of the synthesized netlist
  to the rules of section 11.5. A gate clocked by another gate, a test pin on
  ``test_mode`` and an enable deeper than the netlist's deepest must each
  make it or its depth step fail.
* ``checks/invariants`` proves by induction that the registers that stand
  for decodes in clock gate enables (section 11.5) equal those decodes in
  every cycle out of reset. Each proof takes one unit with its inputs free,
  the three gated FIFOs of the AXI writer at their sizes, the verify unit,
  the distributor, the ingress and mode control, and models the clock gate
  as a latch and an AND. A copy of the RTL with each equality broken must
  fail every proof in its induction.
* ``checks/flow_gate.py`` fails a layout run on an unconstrained endpoint, a
  constraint that matches nothing, an illegal macro, an unconnected supply, an
  unrouted net, a router DRC violation or negative slack that the pending list
  does not hold.

Each of the three simulations has a variant with a known fault (clock gates
replaced by AND gates, a cut chain, no reset of ``stat_error``) that must fail.

Equivalence checking proves the synthesized netlist and the routed netlist
equal to the RTL at every primary output and at every pin of the eleven SRAM
macros, which are compared as black boxes. Registers are matched from any
power-up state, all three clocks are declared, and in the routed netlist
``scan_en`` is held at 0 and ``scan_out`` is left out of both designs. No
unknown value of the RTL is taken as a don't-care, so the netlist must agree
for every value of every unknown in the reference. The RTL needs no unknown
handling for this, because its only unknowns are the unused default arms of
if and else-if chains and the verify FIFO read past its last entry, which
``fbc_verify`` forces to zero. Glitches and clock-domain crossings are outside
this proof. Two routed netlists with one gate changed must each fail it: the
first NAND2 in file order, whose change reaches a port only many cycles
later, so that the search may end with no answer, and the first NAND2 within
three levels of an output register, which the proof must refute with a
trace. The routed netlist of the release 1.4 layout gave no difference at
any of its 1740 compare points, with the tree's 5,725 gate copies folded
into the 300 RTL gates and its 1,588 tied-high leaves made wires, and the
first bad input was refuted after 213 s (``make equiv-layout`` and ``make
test-equiv-layout`` in the CI run of the built commit 779b514).

15.1 Mutant survivors
---------------------

The sign-off mutant check draws 30 mutants over all modules and 20 in control
logic. On the RTL of release 1.4, as on that of releases 1.1 and 1.1.1, the
bench catches 29 and 19 of them, against bars of 26 and 14 (run 020). The
two survivors are listed below with the numbers of release 1.4's draw, and
neither can change an output.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Reason it survives
   * - 14
     - In ``fbc_hash``, bit 7 of the fold inverted where it is rotated by 19
     - Every tag is XORed with one constant
   * - 104
     - In ``fbc_commit``, ``first_pending`` not reset
     - Its reset is redundant

The hash-fold mutant inverts bit 26 of the rotated fold for every tile, so the
fold G has bits 26 and 11 inverted. The bucket G[7:0] is unchanged and bit 26
is not used, so each tag is its true value XOR 0x008. A tag is only compared
with the tag fields of way 0 and way 1, and written into way 0 (section 5.3,
steps 3 and 6). A way reads as valid only if it was written since reset,
because the bucket valid bits are cleared by reset and a new way 1 is either
an old valid way or zero. Every stored tag therefore carries the same constant
as every compared tag, and A XOR c equals B XOR c exactly when A equals B.
Matches, slots, forms and writes are unchanged under any input.

``first_pending`` carries a frame's first-word mark from the frame's first
chunk to the first word that the commit unit emits. It is read only where it is
ORed with the mark of a frame's first chunk, and it reaches an output only
through an emitted word. After reset no word is emitted before the first chunk
of the first tile, and that tile always starts a frame, because the ingress
discards beats until a configuration packet and a start of frame have been
taken and tiles reach the commit unit in order. In that cycle the first-chunk
mark is 1, so the emitted mark and the register's next value do not depend on
what it held before reset, in operation and in test mode.

The reasons above hold with ``scan_en`` at 0. The same two changes survived
the draw on the RTL of the second attempt at release 1.1 (commit c68118d), as
mutants 14 and 105, and there each was simulated in 12 runs of the bench
against the unchanged RTL with equal traces at every port. That simulation
was not repeated on the release RTL, whose ``fbc_hash`` and ``fbc_commit``
are unchanged. One mutant of the draw, ``row_entry`` held at 1 in
``fbc_commit``, was set aside by the check's rule and redrawn.

Two lost resets were caught only after the ``reset`` run was extended.
``rows_in_flight`` counts row-table requests that the commit unit has
registered and the AXI writer has not yet queued, and it is 1 for one cycle in
each row. ``core_clk`` stops while ``rst_n`` is low, and the count holds
through the two cycles of the core reset synchronizer, so a count without
reset keeps 1 through a reset in that cycle. The commit unit then waits for
two free row requests instead of one, which changes only timing, and the
cycle-exact replay catches it. ``frame_written`` is the writer's one-cycle
pulse for a frame's last response. In operation a kept value is cleared at the
first ``core_clk`` edge after release, while the core is still held in reset
and ``m_axi_bready`` is 0. In test mode ``rst_n`` acts on the core directly, so
a reset with no ``scan_clk`` edge keeps the pulse, and the frozen frame of the
``reset`` run catches it as a ``stat_frame_done`` pulse for no frame. The
simulator runs both variants of the RTL in ``make sim-bad``, and each must
fail the ``reset`` run.

16 ECO 1
========

Releases 1.2 and 1.2.1 added the issue limit of 6 bursts and the stray rule
of Pamba-FBC Interface, section 4.3, to the routed layout of release 1.1.1
as a scripted change of its final database, ECO 1. Release 1.3 carries both
in ``fbc_axi_writer`` and in the testbench, and is laid out again, and
release 1.4 keeps that layout (section 17). ECO 1's patches, layout
scripts, make steps and sign-off configuration stay in ``eco/`` and
``tools/eco.mk``, outside the build and CI, and run at commit 5612f6c, which
builds release 1.1.1 and ECO 1 on it.

17 Start-up level ECO
=====================

Release 1.4's layout is release 1.3's routed layout with the start-up level
of section 8.1 added by a scripted change in the layout's ECO stage. The
flow synthesizes release 1.3's sources, which ``flow/base.patch`` gives from
copies of ``rtl/`` and ``constraints/``, and lays them out under their own
constraints through the ECO stage, so that the netlist and every routed
stage equal release 1.3's. The ECO stage's last script,
``flow/eco/start_level.tcl``, then adds five cells:

* ``started`` in the mode control, a scan flop on the chain after
  ``hold_sel``, with its decode of ``hold_count`` = 7 and the OR that holds
  it,
* a first stage on each side of the clock root ahead of the side's
  start-up register of release 1.3, which becomes the second stage of the
  ``started`` synchronizer, renamed as synthesis of ``rtl/`` names it.

The OR that set each side's register stays in place with its output open,
since taking it out would route its input nets, which pass the combiner,
again. The nets that only gain a pin keep their wires and the router adds
the new branches; only the new nets and the scan link into ``started`` are
routed from scratch. The final stage takes the constraints of ``rtl/``, and
the routed netlist is proved equal to ``rtl/`` (``make equiv-layout``).
The gates, the combiner, the source clock port nets and the tree above the
leaves keep their cells and wires, so the clock root's phases are those of
release 1.3.
