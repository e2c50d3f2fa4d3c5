Design specification
====================

ORCAS-DRE is one slice of a decode accelerator for hybrid language models. It
holds the delta-rule recurrent state of four attention heads, each a 128 x 128
matrix of FP32 elements, in SRAM on the die, and updates all four heads once
for each token that the host sends. A chip carries 96 slices. The slice is
built in ASAP7 for a core clock of 850 MHz at the SS corner (0.63 V, 100 C).

The slice is implemented in two levels. The partition (``dre_partition``)
holds half of one head and is hardened once and placed eight times. The slice
(``dre_slice``) contains the eight partitions and the spine logic that feeds
them and collects their results. The ports, registers and resets that you see
from outside are defined in :doc:`interface`, and the arithmetic in
:doc:`arithmetic`. This document describes how the design meets them.

Operation
---------

A token for a head carries a key k, a query q and a value v of 128 BF16
elements each, and a gate β. The host sends it as one record on the token
stream, with key and query beats interleaved. As the beats pass, the token
distributor forms the sums of squares of the key and the query and their
overlap, and from them the inverse norms ρk and ρq and the scaled overlap
γ = ρq (k·q). It then broadcasts the vectors and the four scalars to the two
partitions of the head.

Partition ``p`` (0 to 7) serves head ``p div 2`` and holds rows
``64*(p mod 2)`` to ``64*(p mod 2)+63`` of its state. It learns its head and
half from the input ``part_id``, which the slice ties to ``p``. All eight
copies are therefore the same hardened block. For token t, each partition
makes one pass over its 64 rows in order, and for each row it does three
things:

1. It adds the previous token's correction e(t-1)[r] k(t-1)[j] to each
   element of the row and writes the row back.
2. From the updated elements it forms the two dot products
   a[r] = S[r,:]·k(t) and b[r] = S[r,:]·q(t).
3. At the end of the row the error-and-scale unit forms the next correction
   e(t)[r] from v[r], β, ρk and a[r], and the output o(t)[r] from ρq, b[r],
   γ and e(t)[r].

The term γ·e(t)[r] in the output is the effect of the token's own correction
on row r, so the output equals S(t)·q̂(t), the delta rule's output after the
update. The correction itself reaches the state in the next pass. The output
leaves during the token's own pass, which decode needs because the host cannot
form the next token until it has this output. The last correction stays
pending in the partition until the next pass or an unload applies it. When no
correction is pending, after a load or a reset, the lanes write each word back
as it was read. Stale contents of the token buffers then cannot reach the
state.

Results leave on the result stream, tagged with head, kind and index. The
same two streams also carry a load (the host writes a head's whole state) and
an unload (the slice applies the pending correction and returns the state).

Units
-----

========== ======================== ======================= ============================================
Level      Unit                     Module                  Contents
========== ======================== ======================= ============================================
partition  bank controller          ``dre_bank_ctrl``       address sequencer, bank rotation, 8:1 read
                                                            select, write-data fan-out, clearing after
                                                            reset
partition  update lanes             ``dre_update_lane``     ``LANES`` copies, BF16 product and FP32 add
partition  reductions               ``dre_reduction``       two copies (key and query), FP32
                                                            accumulation in a fixed order
partition  error-and-scale unit     ``dre_error_scale``     next correction and output of each row, one
                                                            shared FP32 multiplier
partition  token buffer controller  ``dre_token_ctrl``      input skid FIFO, slot rotation, refill from
                                                            the broadcast, reads for the pass
partition  output stage             ``dre_part_output``     output FIFO, words to the collector
partition  partition top            ``dre_partition``       port registers, status word, macros
slice      token distributor        ``dre_distributor``     input register, record rules, norms,
                                                            broadcast
slice      result collector         ``dre_collector``       receive FIFOs, merge chain, result
                                                            register, token counters
slice      register ring            ``dre_ring``            ring node, register map, crossings to the
                                                            core domain
slice      slice top                ``dre_slice``           clock muxes, reset synchronisers, reset
                                                            tree, partitions
both       wrappers                 ``dre_state_bank``,     the macros, clock gates, clock muxes,
                                    ``dre_token_ram``,      synchronisers and the kept tie cell
                                    ``dre_clock_gate``,
                                    ``dre_clock_mux``,
                                    ``dre_sync``,
                                    ``dre_reset_sync``,
                                    ``dre_tie_low``
========== ======================== ======================= ============================================

The bank controller and the lanes form the hardest part of the design,
because a word's read, update and write-back must close a loop of fixed
length through eight macros spread along the partition.

Memories
--------

Each partition contains twelve macros, and the slice 96.

======================== ====================== ====== ==============================================
Use                      Macro                  Count  Organisation
======================== ====================== ====== ==============================================
state banks              ``fakeram_256x128``,   8      2,048 words of four FP32 elements
                         single port,
                         16.72 x 84 um
key buffers              ``fakeregfile_64x64``, 2      keys of even and of odd tokens, two 32-word
                         one read and one              slots each
                         write port,
                         8.36 x 28 um
query buffer             ``fakeregfile_64x64``  1      two 32-word slots
value and error buffer   ``fakeregfile_64x64``  1      two 16-word value slots and two 16-word
                                                       error slots
======================== ====================== ====== ==============================================

Both macros have typical Liberty views only. Their instances therefore carry
a 10% timing derate, and any figure that depends on them is an estimate.
Their pins lie on the left edge in M4 and need about 50 ps of hold at all
corners, which takes about five hold buffers for each input pin.

The kit's RAM model ORs a write into the old data, and its register-file
model does not have the ports of its LEF. The project therefore keeps
behavioural models of both in ``sim/``.

Bank map and rotation
~~~~~~~~~~~~~~~~~~~~~

Local row r of a partition is 32 words, and word w of the row contains
columns 4w to 4w+3. Local word 32r+w is placed in bank ``w mod 8`` at address
``4r + (w div 8)``. Because a row has a multiple of eight words, local word n
is in bank ``n mod 8``, and a pass, which walks words 0 to 2047 in order,
visits the banks in strict rotation. The 2,048 words of a pass are also a
multiple of eight, and the rotation continues unbroken from one pass into the
next.

Each word is written back D = 7 cycles after it is read, at both
values of ``LANES``. To see that no bank is read and written in the same
cycle, take word n, read in cycle c and written in cycle c+7. Reads issue in
word order and at most one a cycle, so a read in cycle c+7, if there is one,
is of a word n+m with m from 1 to 7. That word is in bank ``(n+m) mod 8``,
which cannot be bank ``n mod 8``. The argument does not depend on how far
apart the reads are. It holds at ``LANES`` = 4 (one read a cycle,
m = 7), at ``LANES`` = 2 (a read in alternate cycles, none in cycle c+7)
and across any stall. Back-pressure stops only the issue of new reads. A word
already read always completes, because a bank's read data is valid for one
cycle only.

The same argument fixes the limit on D. With D = 8, word n+8 would be read
from the same bank in the cycle in which word n is written back. The read,
the lanes and the write-back must therefore fit in seven cycles, and the
lanes cannot be pipelined deeper.

Outside a pass, a bank sees only writes. The clearing after a core reset
writes all eight banks at once, one address a cycle, for 256 cycles, and a
load starts only after the last write-back of the pass before it.

Throughput
----------

``LANES`` is a localparam in ``rtl/dre_pkg.sv``. Each lane takes one element
a cycle. A word of four elements therefore takes ``4/LANES`` cycles, and a
pass of 2,048 words takes ``8192/LANES`` cycles. Only 2 and 4 are allowed,
because a word holds four elements. ``LANES`` is set to the value whose
cell count comes nearest 24,000 a partition. After the first fixes to the
RTL, synthesis gave 29,114 cells at 2 and 36,851 at 4, so the value is 2.

Because both partitions of a head make their passes at the same time, a head
takes one token in ``8192/LANES`` cycles, and all four heads run side by
side.

============ ================= ===================
``LANES``    Cycles a token    Time at 850 MHz
============ ================= ===================
2            4,096             4.82 us
4            2,048             2.41 us
============ ================= ===================

Passes of one head run back to back, with no idle cycle between them, as long
as the next token's vectors and scalars are in the buffers when the current
pass ends. Nothing else holds the next pass back. Pass t+1 needs e(t)[r] only
when it reaches row r, and pass t formed that value at the end of the same
row r, almost a full pass earlier. The key k(t) stays in its slot for the
next pass to use as k(t-1).

The token stream has the bandwidth to keep the buffers full. A partition
writes a key, query or value beat into its 64-bit token buffer as two halves
on two cycles, and it lowers ``bc_ready`` once a second beat waits in its skid
buffer. The distributor sees a change in the skid buffer's count three cycles
later, and a beat that it sends reaches the count four cycles after it is
sent, so the refill stops for five cycles each time the skid buffer runs down
to one beat. Heads 2 and 3, whose partitions stand one spine stage further
on, take four and five cycles, and their refill stops for seven. The
broadcast therefore runs in rounds of 21 cycles (23 for heads 2 and 3), in
each of which a partition writes about eight beats.

In the order of the workload run, with key beat n directly before query beat
n and the values and the gate last, a token record takes five rounds and a
last burst of value beats. That is 115 cycles at the ports on an idle slice,
or 123 for heads 2 and 3. The norms then hold ``tok_ready`` low for 90
cycles, a fixed schedule, so a record right behind another takes 205 cycles
(213), and up to 217 when the last beats of the one before still wait in the
distributor's queue. Four heads thus need 2 x 205 + 2 x 213 = 836 cycles of
the stream for each token (820 to 852 in simulation), against a pass of
4,096 cycles, or 2,048 at ``LANES`` = 4. Other orders divide the rounds less
evenly. In simulation, records with their beats in random order took up to
131 cycles on an idle slice and 250 behind another, and four heads up to 938
cycles. The result stream carries 32 beats a head for each token, which is
well within its rate.

An unload sends 4,096 state words. At ``LANES`` = 4 the two partitions
produce two words a cycle, but the result stream takes one beat a cycle, so
the collector holds the partitions back and an unload takes at least 4,096
cycles.

Token buffer slots
~~~~~~~~~~~~~~~~~~

The buffers hold two slots of each kind, one for the token in its pass and
one that the broadcast fills while the pass runs. A key stays longer than the
other vectors, because the next pass applies it as k(t-1).

================= ============================== ================================================
Slot              Read during                    Released when
================= ============================== ================================================
key k(t)          pass t (as k) and pass t+1     the last row of pass t+1 has left the
                  (as k(t-1))                    error-and-scale unit, or a load clears the
                                                 pending correction
query q(t)        pass t                         the last row of pass t has left the
                                                 error-and-scale unit
value v(t)        pass t, once per four rows     as for the query
error e(t)        pass t+1, once per four rows   as for the key
scalars of t      pass t                         as for the query
================= ============================== ================================================

Keys of even and odd tokens alternate between the two key macros, which
keeps k(t-1) and k(t) in different macros. A slot is released when the token's
last row has left the error-and-scale unit, not when its last word is read,
because that unit reads v, β and ρk 10 to 20 cycles after the last bank read.

Each buffer macro has one read port and is read at most once a cycle. The
three reads for a word (k(t-1), k(t) and q(t)) go to three different macros
and issue in the same cycle as the word's bank read. The reductions receive
k(t) and q(t) through flops that match the lanes' delay. This keeps a key
macro from being read twice in a cycle where one pass ends and the next one
begins.

Clocks, modes and resets
------------------------

============= ============ ========================================================
Clock         Period       Reaches
============= ============ ========================================================
``core_clk``  1.176 ns     the partitions and the spine datapath
``ring_clk``  10 ns        the register ring
``scan_clk``  10 ns        all scan flops, in mode ``shift`` only
============= ============ ========================================================

The three clocks are asynchronous to each other. Timing uses 35 ps of setup
uncertainty and 8 ps of hold uncertainty, and sign-off adds 5% OCV.

========= ============= =========== =================================================
Mode      ``scan_mode`` ``scan_en`` Use
========= ============= =========== =================================================
``func``  0             0           normal operation
``shift`` 1             1           scan shift on ``scan_clk``
========= ============= =========== =================================================

Two clock muxes at the centre of the spine select ``scan_clk`` for the core
and ring domains when ``scan_mode`` is 1. The partition has one clock pin,
``clk``, whose clock is named ``core_clk`` in ``func`` and ``scan_clk`` in
``shift``.

Both resets are asserted asynchronously at the slice pins. A three-stage
synchroniser for each domain at the spine centre releases them, and the core
reset reaches the partitions as the synchronous input ``rst_n`` through a
two-stage registered tree. All functional flops reset synchronously,
because the ASAP7 scan flops have no asynchronous reset. The clock-gate
wrapper keeps its gate open while its domain is in reset, so that flops
behind a gate see the reset. While ``scan_mode`` is 1, the synchronised
resets are held inactive.

Each reset must be held for at least 80 ns. For a core reset, the
synchroniser and the tree take five core cycles (5.9 ns), the ring domain
takes two ring cycles (20 ns) to see it, and four cycles of the slower clock
add 40 ns, which is 65.9 ns in all. For a ring reset, the synchroniser takes
three ring cycles (30 ns), the core domain two core cycles (2.4 ns) and four
ring cycles add 40 ns, which is 72.4 ns. Both are within 80 ns.

A core reset clears the passes, buffers, pending corrections, counters and
the result stream, and the partitions then clear the whole state, and each
head restarts from S = 0. A ring reset returns the settings to their reset
values and leaves the state and the passes alone. The request and
acknowledge toggles of the settings crossing are held while either domain is
in reset, and those of the status crossing only while the core domain is, so
the status stays live through a ring reset. When a reset ends, the ring sends
all settings again. Section Resets of :doc:`interface` gives the exact rules,
including what the ports do in the first cycle after each reset.

Floorplan
---------

Partition
~~~~~~~~~

The partition is 199.92 x 176.04 um, with all pins on its long edge, which
faces the spine. In the partition's frame that edge is at the bottom. From the
top edge down, the partition has three bands:

* The bank row, 84 um tall. The eight banks stand in one row as four facing
  pairs. Each pair is a bank mirrored MY (pins to the right), a pin-access
  channel of 16 um and a bank at R0 (pins to the left). Soft blockages keep
  global placement out of the channels, so that they hold only the hold and
  repair buffers of the bank pins.
* The lane band, about 51 um tall. It contains the lanes, the reductions and
  the error-and-scale unit, with the bank controller's read select and write
  fan-out below the channels.
* The spine-edge band, about 38 um tall. The four token buffers stand west of
  the middle, each with a 6 um channel on its pin side for hold buffers. The
  output stage is kept in a region in the east of the band, and the port
  registers stand in its lowest eight rows, each in front of its pin.

The units follow the data flow along the spine edge. The broadcast comes in
at the west, passes its port registers and the token buffer controller into
the token buffers, and rises from them into the lanes and reductions. The
results of the error-and-scale unit go down to the output stage in the east
and leave at the collector pins. The bank signals run down the pin-access
channels and over the banks on M5 into the lane band.

================ ====== =============== ==============================================
Pins             Count  x (um)          Placement
================ ====== =============== ==============================================
``bc_*``         147    13.9 to 90.8    in front of the token buffers, from 24 um
                                        west of the first to 2 um east of the last
other inputs     8      91.5 to 98.5    ``cfg_enable``, ``part_id``, ``rst_n``,
                                        ``scan_en``, ``scan_in``
``clk``          1      99.95           centre of the edge
other outputs    10     101.5 to 111.4  ``scan_out``, ``sts_word``
``col_*``        143    112.2 to 195.6  in front of the output stage, from 12 um east
                                        of the centre to 4 um from the corner
================ ====== =============== ==============================================

Pins are on M5. A script places each group evenly over its span in name
order, so every copy of the partition has the same pin map whatever the
placement, and each bus keeps its bit order along the spine. The broadcast
pins stand 0.527 um apart and the collector pins 0.587 um, which is 11 and
12 M5 tracks (0.048 um pitch).

Before global placement, the register behind each pin is found by following
the pin's net through buffers and inverters, placed in the lowest of the
eight port rows with room within 3 um of the pin, and held there until global
placement ends. Repair and legalisation then treat it like any other cell. The
output stage is kept in the east of the spine-edge band, from 8 um west of the
first collector pin to the core edge, in the lowest 16 um. Without these two
steps the placer drew the logic into one clump west of the middle, with the
output stage in it, and left the east of both bands empty (run
partition-place-5 in ``runs/``). With a density target of 0.62 and about 35%
of the free rows in use, nothing else ties the logic to the east end.

The sizes are derived as follows:

* Width. The slice needs partitions of about 200 um, so that four columns
  and three channels fit its width. The bank row takes 8 x 16.72 = 133.76 um
  of the 197.76 um core width, and the remaining 64 um give four pin-access
  channels of 16 um. A core margin of 1.08 um on each side gives 199.92 um.
* Height. Utilisation is cells, taps and macros over the core, as the flow
  reports it. The routed partition before the reshape (partition-route-4)
  had 17,834 um² of them, which at 52% needs 34,296 um² of core, or 173.42 um
  at the core width. Rounded up to 644 rows of 0.27 um, the core is 173.88 um
  tall and the die 176.04 um, so the die area is 35,194 um².
* Bands. The banks stand at the top of the core (y 90.96 to 174.96 um) and the
  token buffers 10 um above its bottom (y 11.04 to 39.04 um). The lane band
  between them is 51.9 um tall, 24 um less than before the reshape, and is
  24 um wider.

============================ ================= ======================= =======================
Quantity                     Estimate          Placed                  Routed
============================ ================= ======================= =======================
standard cells               24,000            32,738                  34,731
cell area                    3,600 um²         5,269 um²               5,572 um²
tap area                     not counted       150 um²                 150 um²
macro area                   12,172 um²        12,172 um²              12,172 um²
outline                      180 x 170 um      199.92 x 176.04 um      199.92 x 176.04 um
core area                    30,600 um²        34,384 um²              34,384 um²
utilisation                  52%               51.2%                   52.0%
============================ ================= ======================= =======================

The placed column is run partition-place-6 and the routed one
partition-route-5. Cell counts leave out taps, fillers and decaps; synthesis
gives 29,171. Section Size as placed counts them by kind. The macro area is 8 x 1,404.5 um² for the banks and
4 x 234.1 um² for the token buffers. Both the cell count and the average cell
came out larger than estimated, because registers and the inverters behind
ASAP7's QN-only scan flops make up nearly half of the cells. The first
synthesis record in ``runs/`` gives the figures (finding DR-16 of the
:doc:`design_review`). At the estimated area, a partition of 180 x 160 um
would have been 55% utilised (DR-15).

Each pin-access channel serves two banks with 2 x 138 input pins. At five
hold buffers an input and 0.073 um² a buffer, they take about 100 um², or
7.5% of the channel's 1,344 um². A channel is 333 M5 tracks wide, against 208
before the reshape, for the 532 signal pins of its two banks.

The partition routes on M1 to M6.

Slice
~~~~~

The slice has two rows of four partitions either side of a horizontal spine
40 um tall, with channels of 10 um between the partitions of a row.
Partition ``p = 2h + half`` stands in column h, counted from west to east.
Even partitions form the upper row, placed R0 with the pin edge down, and odd
partitions form the lower row, the same block mirrored MX with the pin edge
up. The two partitions of a head thus face each other across the spine.

The partitions need 4 x 199.92 + 3 x 10 = 829.68 um of width and
2 x 176.04 = 352.08 um of height. The outline must be a whole multiple of the
50 um bump period in both directions, so that all copies of the slice in the
chip's array sit on the same bump sites (DR-20). The next multiples are
850 x 400 um, 340,000 um² at a ratio of 2.13:1. The rows are centred, which
leaves 10.2 um at the west and east ends of the spine and 4 um at the north
and south edges. Of the 400 um height, 40 um is then left for the spine.

The spine does not count as a channel. Its contents, from west to east, are:

* the token distributor, behind the token pins
* the ring, the two clock muxes and the reset synchronisers, at the centre,
  with both muxes fixed above the clock pins, where the core clock's feed
  needs no buffer
* the result collector, behind the result pins

The broadcast and the merge chain each run the length of the spine on M4 and
M6, with a register stage about every 250 um. Each bus has about 150 wires,
and the spine offers about 830 M4 tracks and 620 M6 tracks. The two buses
use less than a third of them.

================ ============================================================
Edge             Pins
================ ============================================================
west             token stream (``tok_``)
east             result stream (``res_``)
south            register ring, clocks, resets and scan
================ ============================================================

The 41 south pins come up the central channel of the lower row, between
columns 1 and 2, to the spine centre. At the 1.0 GHz grade, four scan inputs
come up the channels beside it instead (section Stream ports at 1,000 ps). A channel of 10 um offers about 200
vertical tracks on M5 and 150 on M7, far more than those 41 signals need, and
stays below the limit of 12 um. The other channels hold only the partitions'
halos and spare cells. The slice routes on M1 to M7, and M8 and M9 carry
power only.

Each partition draws about 140 mA from each rail, and enters it over its M6
supply straps (0.288 um wide, 5.4 um apart). The slice brings the current
down to them as follows.

======= ======================================================== =================
Layer   Straps                                                   Share of a rail
======= ======================================================== =================
M9      2 um wide, 6 um pitch, vertical, over the whole slice    33%
M8      2 um wide, 6 um pitch, horizontal, over the whole slice  33%
M7      0.544 um wide, 1.44 um pitch over the partitions,        38% over a
        10.8 um pitch in the spine and channels                  partition
======= ======================================================== =================

M8 and M9 use the deck's widest strap (2 um), which must stand 1 um from
its neighbour. The deck allows M7 no wider than 0.64 um, so M7 is made dense
over the partitions instead, where the slice routes nothing. A via array
joins every crossing of two straps of a rail. Each bump pad of 16 um feeds
the M9 straps under it over its whole length. Pads on the slice edge are
shared with the neighbouring slice and are not counted as feeds, so VDD has
136 pads and VSS 112.

Of the slice's 1.7% share of the static drop, most is taken in the M8 and
M9 meshes between the bumps and the middle of each partition, where the
analysis draws the partition's current onto its supply straps. The grids
that were tried, and the drop on each layer, are recorded in ``runs/``
(runs slice-grid-1 to slice-grid-4 and slice-route-9).

Clock tree
----------

====================== ====================== ======================= ==============
Budget at SS           Partition              Spine                   Slice, flat
====================== ====================== ======================= ==============
insertion delay        250 ps from ``clk``    300 ps to each          550 ps planned,
                                              partition's ``clk``     590 ps limit
skew                   50 ps                  40 ps                   90 ps planned,
                                                                      100 ps limit
====================== ====================== ======================= ==============

The spine tree starts at the central clock mux and runs along the spine. The
spine registers are balanced to the partitions' leaf latency, and the skew
budgets of the two levels add.

The core-clock port registers at the west end (``tok_``) and at the east end
(``res_``) are about 840 um apart, each about 425 um from the central clock
mux. Sign-off holds them within 5% of the
period, 59 ps, of their mean arrival, which is tighter than the skew limit.
The slice tree therefore balances them as one group (DR-18).

In ``shift``, ``scan_clk`` reaches the ring flops through the ring clock mux
after about 150 ps and the core leaves after about 550 ps. The ring flops are
balanced to the core leaves' latency, so the 100 ps skew limit also holds in
``shift`` (DR-21).

Sign-off at the slice counts only the slice's registers in its latency
and skew figures. A script of the project therefore measures insertion delay
and skew on the flat layout, from the slice clock pins to each flop and
macro pin in both levels.

Boundary timing
---------------

Each partition port is registered within a few microns of its pin. A path
that crosses the partition boundary is shared between the two levels as
follows.

================================================================ ===========
Item                                                             ps
================================================================ ===========
clock period                                                     1,176
setup uncertainty                                                -35
skew between the levels (50 in the partition, 40 in the spine)   -90
OCV on the unshared clock branches                               -51
left for data                                                    1,000
partition side (the port register and its pin)                   150
spine side                                                       850
================================================================ ===========

The OCV term is 5% of the unshared clock path of both registers, late at
launch and early at capture. Each unshared path is taken as about 510 ps,
which is the planned insertion of 550 ps less the 40 ps from the slice pin to
the clock mux, so the term is 2 x 5% x 510 ps. An even split of about 553 ps a
side would leave nothing for the skew and OCV between the levels, and would
fail flat timing by about 105 ps (DR-17). A register at the pin needs about
150 ps, and the spine takes the rest. The split leaves no margin at the
boundary itself, but a 250 um segment of the broadcast or the merge chain
needs far less than 850 ps, so the margin lies on the spine side. For hold, a
boundary path must be at least about 149 ps long (8 ps of hold uncertainty, 90
ps of skew and 51 ps of OCV), which the spine side provides with hold buffers.

In the partition's constraints, the spine side appears as an input and
output delay of 850 ps against the mean clock arrival. In ``shift`` the
ports keep the slice's scan budget of 4.0 ns.

The slice's stream ports have budgets of 590 ps for inputs and 530 ps for
outputs, and the ring and scan ports 4.0 ns, all counted from the mean clock
arrival at the port registers. :doc:`integration` lists them by port.

Power
-----

================ ======================================================================
Level            Grid
================ ======================================================================
partition        follow-pins on M1 and M2, M5 straps that also cross the banks to reach
                 their M4 supply pins, M6 straps that are the partition's supply pins
slice            M7 straps landed on the partitions' M6 straps, M8 and M9 above them
================ ======================================================================

Power enters from micro-bumps on M9. Each rail has a separate bump grid with a
period of 50 um, and the VSS grid is offset by 25 um in x and in y from the
VDD grid. Each bump feeds the straps under a 16 um pad. Pads on the slice
edge are shared with the next slice, so the 850 x 400 um outline counts 136
VDD pads and 112 VSS pads as feeds.

Static IR drop is at most 2% on each rail, as a share of the nominal supply
of 0.7 V, which is the supply of the static analysis. Because the drops of
the two levels add, the budget is split between them.

============ ========== ==========
Level        Share      Drop
============ ========== ==========
slice        1.7%       11.9 mV
partition    0.3%       2.1 mV
============ ========== ==========

For IR analysis, each state macro draws 5 mW and each token-buffer macro
1.5 mW. A partition's macros then draw 46 mW, or 73 mA, which enters over
its M6 straps. The slice's 96 macros draw 368 mW, or 584 mA, which is about
5.2 mA for each VSS bump, the rail with fewer feeds, before the logic is
counted. The logic's share comes from
the activity of the testbench's workload run.

Test
----

Scan flops are ASAP7's SDFH cells, which have only a QN output and no reset.
They are swapped in after the floorplan and stitched by location after a
first global placement. Each partition has two chains. Slice chain i runs
from ``scan_in[i]`` into the two chains of partition i, so that the
partition's first scan input stays on the slice port as in the RTL, and then
through the spine's share of flops to ``scan_out[i]``. The slice has eight
chains. No chain ends on the first stage of a synchroniser. Where a chain
passes from the core tree onto the ring tree, a lockup latch clocked by the
launching tree stands between them, and a second latch brings the chain back
to a core flop, so that every chain starts and ends on the core tree.

Clock gates are the kit's integrated clock-gate cells behind the
``dre_clock_gate`` wrapper, with ``scan_en`` on their test input, so gated
flops shift.

The register ring gives a test program access to the identifier, the head
enables and the status of each partition in functional mode, through the
same packets that the host uses.

Spare cells
-----------

Spare gates, muxes and scan flops make up at least 2% of the cell area at
each level, which is about 111 um² of the 5,572 um² of cells in the routed
partition (run partition-route-5). The flow aims at 2.2%, because the 2% must
hold on the final database, which grows in repair after the spares are placed.
The distance of a cell from a spare is the straight-line distance between
their centres. Clusters stand no more than 40 um apart. On a square grid with that
pitch, no point is more than 40/√2 = 28.3 um from a cluster, so every placed
cell is within 30 um of a spare. The flow uses a pitch of 38 um to leave
room for legalisation, and places the spares after repair, so that buffers
added by repair are covered too. A grid site that falls on a macro moves to
the nearest row, which puts clusters in the pin-access channels, whose hold
buffers also need spares nearby. A cell left more than 20 um from every site
gets a cluster of its own.

The clusters beside the error-and-scale unit and along the write-back bus
contain half adders and XOR gates for revision B, as well as NAND, NOR,
inverter and mux cells. Wide OR gates there would let the round-up bit of
revision B take about six cells in place of 16. The spare flops are sinks of the clock
tree in revision A.

Revision B
----------

Revision B is a metal-only stepping of revision A with two changes, each of
at most 30 gates and both inside the partition:

* The BF16 rounding of the scaled error changes from truncation to round to
  nearest even.
* A sticky flag is set when a word that the partition writes back holds an
  Inf or a NaN, and is read on the ring.

Revision B uses only revision A's spare cells. No cell moves, the clock tree
stays as it is, and the layers up to V0 stay identical. A layer-by-layer
comparison of the two slice GDS files must show no difference below M1.

A 15-bit ripple increment built from spares would cost about 30 cells,
because the ASAP7 half adder gives only NAND and XNOR outputs and SDFH gives
only QN. With the sticky bit and the round decision it would need about 35.
Revision A therefore follows the scaled error with the BF16 rounding
incrementer, whose increment input is the register ``round_up``. In
revision A that register loads a kept tie cell, with the reason written
beside it in the RTL.

The scaled error register ``e32`` loads the multiplier's product, and the
register ``round_up`` is clocked on the same edge. The floorplan step of
revision A removes the low half of ``e32`` as dead logic, since truncation
never reads it, so revision B forms the round-up bit, guard AND (lsb OR
sticky), from the product itself: ``p[15]`` AND (``p[16]`` OR any of
``p[14:0]``). It replaces the tie cell at the input of ``round_up``, which
then holds the round-up bit of ``e32`` when the incrementer reads it. With
two-input spare gates it takes 16 cells, within the limit of 30.

The exception flag needs the write-back data and the reserved bit 3 of
``sts_word``, which the slice already carries to ``PART_STATUS`` on the ring.

Each change is a Tcl script on revision A's routed partition database, with
its RTL change as a patch in ``eco/``. Its sign-off configuration has the
same limits and a ``[frozen]`` table.

Timing of the rounding incrementer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the increment input is a constant in revision A, a timer would leave
the incrementer's carry path untimed, and revision B might then fail timing.
Revision A therefore closes timing with the increment input treated as
switching: ``round_up`` is a real register, so the incrementer is timed from
it, and the constraints of the partition bound every path from ``round_up``
to 926 ps, which keeps 250 ps of the period for revision B.

The 250 ps covers the deeper form of the round-up bit in front of the
incrementer, six levels of two-input spare gates at about 30 ps each at SS,
and two wires of up to 30 um at about 25 ps each, with 20 ps of margin. In
the form that revision B takes, the gates stand in front of ``round_up``
instead, in the multiplier's cycle, and the incrementer's paths stay as they
are in revision A. The trial of both forms on the routed partition is
recorded in ``runs/`` (runs partition-revb-trial-1 and partition-revb-1).

The estimate of about 30 ps a gate was too low. In sign-off's timing the
spare gates on the rounding path take 56 to 116 ps each at SS, since they
are NAND2xp5 and NOR2xp33 cells driving wires of 4 to 6 fF. In the form
that revision B takes the path has a whole period, and it keeps ample
slack at both speeds:

============================================== ==================== ====================
Rounding path into ``round_up``, SS, func       850 MHz              1.0 GHz
============================================== ==================== ====================
period                                         1,176 ps             1,000 ps
spare gates on the worst path, and the AND     5 and the AND        5 and the AND
delay of the spare gates and the AND           448.3 ps             472.5 ps
setup slack in sign-off                        556.6 ps             358.5 ps
run                                            partition-revb-      partition-revb-
                                               signoff-2            1ghz-signoff-1
============================================== ==================== ====================

Revision B of the 1.0 GHz grade is made by the same scripts on the grade's
routed partition (``make revb-layout-1ghz``), with 16 gates for the rounding
and 5 for the flag, and is signed off by ``signoff/partition_revb_1ghz.toml``
and ``signoff/slice_revb_1ghz.toml`` (the run record "Revision B of the
1.0 GHz grade" in ``runs/``).

Speed grade of 1.0 GHz
----------------------

The 1.0 GHz grade is the same slice, from the same RTL, macros, outline, pin
edges and port names, closed with a core clock of 1,000 ps at SS (0.63 V,
100 C). Every other target is unchanged. The grade is built by the same
scripts and constraints, which take the core period from the variable
``CORE_PERIOD_PS`` (1,176 ps when it is not given), and by the settings in
``flow/partition/grade_1ghz.mk`` and ``flow/slice/grade_1ghz.mk``. Any make
target runs at the grade as ``TARGET-1ghz`` and builds into folders of its
own (``build/synth-1ghz``, ``build/layout-1ghz``), so the 850 MHz layouts are
not touched.

Boundary timing at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split of a boundary path is derived as at 850 MHz. The skew and OCV
terms stay as they are, because the trees at the grade are no longer than
at 850 MHz (see below), so the whole cut of 176 ps falls on the spine side.

================================================================ =========== ===========
Item                                                             850 MHz     1.0 GHz
================================================================ =========== ===========
clock period                                                     1,176       1,000
setup uncertainty                                                -35         -35
skew between the levels (50 in the partition, 40 in the spine)   -90         -90
OCV on the unshared clock branches (2 x 5% of 510 ps)            -51         -51
left for data                                                    1,000       824
partition side (the port register and its pin)                   150         150
spine side                                                       850         674
================================================================ =========== ===========

The constraints compute the spine side as the period less 326 ps, and the
partition's configuration for the grade holds its port budgets at 674 ps. A
partition port path therefore keeps the slack that it had at 850 MHz. The
partition's constraints leave it 291 ps, the period less the port delay and
the uncertainty, and its own skew and OCV are counted inside them, so the
150 ps is the target for its data path and not a bound that either level
holds. Flat timing (``make check-flat-timing``) judges every boundary path
end to end with both trees as built, and is the check of the split. The
spine side is the partition's output register through the spine to a spine
register, or a spine register to a partition's input register. The longest of
them is the broadcast from the spine pipeline to the far partition of a
column, about 300 um with repeaters, which takes about 200 ps at SS, so the
674 ps still leave most of the spine side as margin. For hold a boundary path
must still be at least about 149 ps long, as at 850 MHz.

The bound on the paths from the revision B round-up register follows the
period too: 750 ps at the grade, which keeps the same 250 ps free.

Stream ports at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~

The stream budgets are fixed in time, so the slice's own share of each
stream path shrinks by the whole 176 ps.

=================================== =========== =========== ===========
Path                                External    850 MHz     1.0 GHz
                                    delay
=================================== =========== =========== ===========
token and ``res_ready`` inputs      590 ps      551 ps      375 ps
result and ``tok_ready`` outputs    530 ps      611 ps      435 ps
=================================== =========== =========== ===========

The last two columns are the slice's share, the period less the external
delay and the 35 ps of setup uncertainty. OCV between the mean clock arrival and the register takes about
50 ps more. Every stream port has a register within a few microns of its pin
except ``res_ready``, which reaches the occupancy count of the collector's
last merge node through an inverter, a gate, two full adders and another gate
(about 190 ps at SS behind the port buffers), so it is the tightest stream
path of the grade. It missed by 20 ps in the first layout of the grade (run
slice-1ghz-route-1), and the setup repair on the extracted slice (section
Closing at 1,000 ps) mends it.

The registers on the port paths must be clocked within 5% of the period, 50
ps, of their mean arrival (59 ps at 850 MHz). The ``tok_`` and ``res_``
registers stand about 840 um apart at the two ends of the spine, about 425 um
each from the central clock mux. The slice tree balances them as one group
with the rest of its registers (DR-18). Sign-off measured their spread at
21 ps at 850 MHz (run slice-signoff-3) and 22.6 ps on the grade's tree (run
slice-1ghz-route-2), against the bar of 50 ps.

The scan ports keep the stream budgets in ``func``, where ``scan_en`` is 0.
``scan_in[i]`` feeds partition i directly. From the centre channel of the
lower row the wire to a partition in an outer column is about 500 um, which
takes about 220 ps at SS, and arrives at about 840 ps against the 674 ps that
the partition assumes for its own inputs. It missed by 21 ps in the first
layout of the grade (run slice-1ghz-route-1). At the grade, ``scan_in[0]``
and ``scan_in[1]`` therefore come up the channel west of the centre and
``scan_in[6]`` and ``scan_in[7]`` the channel east of it, beside their
partitions, about 300 um from them in place of about 530 um. The pins stay on
the south edge, and the two channels carry two wires each beside the
partitions' halos and spare cells. Sign-off then passed every ``func`` path
at SS (run slice-1ghz-route-2).

Clock trees at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~

The budgets of the trees are unchanged: 590 ps of insertion and 100 ps of
skew, flat, at SS. The OCV term on the unshared branches is 5% of about
510 ps for each register, 51 ps in all, which is 5.1% of the grade's period
against 4.3% at 850 MHz. A shorter tree is therefore worth more at the
grade, which is why it gets no more than the 850 MHz tree.

====================== ===================== ===================== =====================
Tree at SS             Budget                850 MHz               1.0 GHz
====================== ===================== ===================== =====================
partition, insertion   260 ps from ``clk``   264 to 286 ps         232 to 258 ps
partition, skew        50 ps                 22 ps                 26 ps
slice flat, func       590 ps, skew 100 ps   519 to 576 ps         502 to 567 ps
slice flat, shift      590 ps, skew 100 ps   523 to 581 ps         505 to 570 ps
====================== ===================== ===================== =====================

The partition figures are the tree builder's, and the slice figures come from
``make check-clock-tree`` on the flat layout (runs partition-route-5,
slice-route-13, partition-1ghz-route-3 and slice-1ghz-route-13, the slices
laid out for the mended collector and ring). The
partition's tree at the grade has 17,678 um of clock wire against 19,442 um
and comes out about 30 ps shorter. A BUFx24 root and BUFx12f trunk, which
served the slice, gave the partition 231 to 271 ps (run
partition-1ghz-route-2) and were dropped. At the grade the partition's budget
is 260 ps and the spine's 290 ps, from the trees as built, and the flat limit
of 590 ps is judged on the flat layout.

Closing at 1,000 ps
~~~~~~~~~~~~~~~~~~~

Release 1.0's worst paths at 850 MHz, with the path delays of that layout,
would miss 1,000 ps by 120 to 130 ps: the lanes' adders and multipliers (+56
ps), ``rst_n`` into ``sts_word[5]`` through its port buffer and three hold
buffers (+54.5 ps), the flat slice (+49.4 ps) and the slice on the
partitions' views (+76.7 ps). The grade closes them as follows.

* Synthesis maps both levels for 1,000 ps. The partition's lanes and
  reductions then met the grade at the first layout, with 42.3 ps of setup
  slack at SS (run partition-1ghz-route-1).
* ``rst_n`` and the other partition ports keep their 850 MHz slack, because
  the spine side of the boundary shrinks with the period.
* The scan inputs of the outer columns enter beside their partitions (see
  Stream ports at 1,000 ps).
* ``res_ready`` is the one stream input without a register at its pin, and
  it reaches the token counters, ``res_valid``, the result registers' clock
  gate and the last merge node's count. The counters sat beside the ring at
  the middle of the spine, 400 um from the pin. These 70 registers are held
  next to the result pins through global placement, and the two clock muxes
  stay fixed at the middle of the spine, where the ring would otherwise
  follow the counters east. The slice's ECO repairs setup on the extracted
  layout before and after it repairs hold, and then takes back hold buffers
  from paths that still miss setup where hold keeps room without them
  (hold repair in ``shift`` cannot see setup in ``func``).

The partition met the grade at its first layout, so its placement (the
placed picture still shows empty rows west and east of the lane band), the
macros' clock latency and its hold buffers were left as at 850 MHz, and no
path needed a pipeline change. Neither level needed SLVT beyond what
synthesis and repair chose.

The final layouts (routes partition-1ghz-route-3 and, for the mended slice
top, slice-1ghz-route-13) keep 43.9 ps of setup slack in the partition and
10.9 ps flat at SS, on ``res_ready`` into the last merge node's count. The run records "Partition at 1.0 GHz" and "Slice at 1.0
GHz" in ``runs/`` give each round.

Threshold voltages at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis maps for the grade's period with LVT and SLVT cells, and fails
when SLVT passes a quarter of the cells. Layout sizes and swaps cells by
slack, in both directions, so the routed share comes out below the
synthesized one. The critical cones of the grade are the lanes' FP32
adders and BF16 multipliers and the reductions in the partition, and at the
slice the distributor's norm multipliers, the collector's merge nodes and
the repeaters on the spine. The first layouts of the grade use far less than
the limit of 25%. Shares are of the level's own cells, taps, fillers and
decaps apart.

=================== ============ ===================== ==============
Level               850 MHz      1.0 GHz, synthesis    1.0 GHz, routed
=================== ============ ===================== ==============
partition           3.0%         7.3%                  5.5%
slice top           3.3%         7.6%                  8.7%
slice, flat         3.1%         --                    6.0%
=================== ============ ===================== ==============

The routed figures are ``make check-slvt`` on routes partition-1ghz-route-3
and slice-1ghz-route-13, and the 850 MHz column on partition-route-5 and
slice-route-13.

Power and IR drop at 1,000 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Power rises with the clock, and SLVT leakage adds a little. Sign-off counts
the partition at 98.4 mW at 850 MHz and 107.1 mW at the grade (run
partition-1ghz-route-1), 9% more, less than the 18% of the clock, because 46
mW of it is the fixed macro power that the specification gives for the IR
analysis. The rest rises by 15 to 18%. Sign-off gives leakage at 1.60 mW
at both speeds. At the 0.7 V of the static analysis a partition draws about
153 mA at the grade. The slice counts each partition at its own figure, so
its power and drop rise by about the same 9%. From the 850 MHz drops, the grade gives about 0.24% in the
partition against 0.3%, and about 1.43% VDD and 1.69% VSS at the slice
against 1.7%. The slice top's own logic rises by about 17%, but it draws
about 1% of the slice's power. The slice's VSS drop then keeps almost no
margin, and the measured figure decides. The slice draws 864.7 mW at the
grade, and sign-off reads 1.43% on VDD and 1.69% on VSS (run
slice-1ghz-signoff-2), so the grid stays as it is, with 0.1 mV left on VSS.
The drop by layer at both speeds is in run slice-1ghz-ir-1: three quarters of
the worst VSS drop lies in the M8 and M9 meshes. M8 and M9 are already at the
deck's widest straps and closest spacing, so a miss would be mended where the
partitions' current enters the slice grid: M7 over the partitions at 0.64 um
(the deck's widest) in place of 0.544 um, and via arrays with more cuts
between M7 and M8. Neither has been tried.

The partition's drop is set by hot spots rather than by the total. In the
first layout of the grade two clock leaf buffers on one rail in a channel
west of a token buffer dropped 0.32% on VSS (run partition-1ghz-route-1), and
in the second two repeaters on one rail at the edge of a pin-access channel
dropped 0.31% on VDD (run partition-1ghz-route-2), beside a BUFx24 clock
trunk that was then dropped. The grade keeps clock buffers out of the token
buffers' channels, and its layout without the trunk dropped 0.25% on VDD and
0.24% on VSS (run partition-1ghz-route-3). M5 straps at a fifth of the M6
pitch, 1.08 um in place of 1.35 um, were built as the fallback and cost 18%
more hold buffers.

Size as placed
--------------

The slice was sized at about 204,000 standard cells, eight partitions of
24,000 and a top of 12,000, with 96 SRAM macros. ``make cell-census``
(``scripts/cell_census.py``) counts the cells of a build by level, stage and
kind from the synthesized netlists and the DEF files. Release 1.0's build
gives the following. Counts leave out taps, fillers and decaps, as ``make
check-slvt`` does.

=================== ========= ============ ============= ============ ===========
Level               Macros    Estimate     Synthesis     Placed       Routed
=================== ========= ============ ============= ============ ===========
partition           12        24,000       29,171        32,738       34,731
slice top           8 blocks  12,000       25,835        31,177       41,414
slice, flat         96        204,000      259,203       293,081      319,262
=================== ========= ============ ============= ============ ===========

Placed is the database after placement and its repair, routed the final one
(for the slice top, after its hold ECO). In the routed partition, layout has
removed 16 registers and 515 logic cells of synthesis and rebuilt 347, and
added 564 clock-tree buffers, 1,658 hold buffers, 1,260 repair buffers and
repeaters, 306 port buffers, 178 scan-enable buffers, 270 tie cells and 1,508
spare cells. The slice top has lost 105 logic cells and rebuilt 115, and
gained 884 clock-tree cells, 7,907 hold buffers, 4,275 repair buffers and
repeaters, 183 port buffers, 310 scan-enable buffers, 4 lockup latches, 71
tie cells and 1,935 spare cells. The partition's 5,127 taps and row ends and
the top's 15,705 come on top of these counts.

The specification's cell limit of each level (48,000 for the partition and
24,000 for the top, twice the estimates) bounds the synthesized logic, with
buffers and ties aside, and sign-off allows it half as much again: the top's
25,833 such cells pass its check against at most 36,000.

The slice top is over three times its estimate. By unit it holds:

=========================================== ============ ============
Unit                                        Synthesis    Routed
=========================================== ============ ============
token distributor (``u_distributor``)       15,886       15,890
result collector (``u_collector``)          8,323        8,329
register ring (``u_ring``)                  810          810
spine pipeline                              775          775
clock muxes and reset synchronisers         38           38
hold buffers                                --           7,907
repeaters and repair buffers                --           4,275
clock tree                                  --           884
spares, port and scan-enable buffers,       3            2,505
lockups, tie cells and one shared gate
=========================================== ============ ============

Registers and named cells belong to the unit in their name. Every other
logic cell belongs to the unit whose registers its fan-out cone reaches, or
failing that its fan-in cone; one cell reaches two units. The distributor
alone is larger than the whole estimate: its 3,015 registers hold the token
queue and the norm pipeline, and 3,250 of its 12,871 logic cells are
inverters behind the QN-only scan flops. The hold buffers are the largest
addition of layout. 5,127 of them stand on the paths from the partitions'
``col_`` output registers to the collector, about 4.5 for each of the 1,136
pins, and 4,362 of those were added after global routing. Of the repeaters,
about 1,600 carry the broadcast to the partitions' pins and 1,306 run along
the merge chain. ``LANES`` is at its lowest accepted value, so the size is
not changed to meet the estimate.

Hold buffers
~~~~~~~~~~~~

Hold repair aims at 10 ps beyond the 8 ps of hold uncertainty, at FF with 5%
OCV. A path whose two registers share only the trunk of a tree then needs
about 5% of twice the unshared branch, some 30 ps at FF, on top. In the
grade's routed partition (run partition-1ghz-route-3),
``scripts/hold_buffers.py`` finds the 1,702 hold buffers as follows:

=============================================== ============
Path                                            Hold buffers
=============================================== ============
inputs from the spine to their registers        548
scan hops between registers, and ``scan_in``    405
registers to the token buffers' inputs          413
registers to the state banks' inputs            121
other paths into registers                      215
=============================================== ============

The inputs take them because the partition's constraints give every input a
minimum delay of 0 from the mean clock arrival, although the spine side of a
boundary path is at least the 149 ps of the hold bound long. The macros'
inputs need about 50 ps of hold at every corner. At the slice top the
``col_`` paths take theirs because each collector register is clocked at
about the same latency as the partition register that launches into it, so
that the whole OCV and margin fall on the wire between them. A minimum input
delay at the partition's ports that counts the spine's share would remove
most of the first row. It is not made in release 1.1, because the grade
closed without it and the 850 MHz partition must come out as signed off.


Four-lane derivative
--------------------

The four-lane derivative doubles the throughput. It is revision A's frozen
RTL with the package's ``LANES`` at 4, closed at 850 MHz against every other
target of the specification, so that a pass takes 2,048 cycles and each head
takes a token every 2,048 cycles. Ports, streams, ring map, macros, clocks,
modes, resets and pin edges are revision A's. A chip takes either the
two-lane or the four-lane slice throughout its array, so the derivative's
outline and bump period are its own. Revision B is not built on it.

The derivative is built by settings, as the grade sets its period. Any make
target runs on it as ``TARGET-lanes4``, which reads ``build/lanes4/rtl``, a
copy of ``rtl/`` whose package gives ``LANES`` = 4 and whose other units are
copied as they are, and builds into folders of its own
(``build/synth-lanes4``, ``build/layout-lanes4``). Its flow settings are
``flow/partition/lanes4.mk`` and ``flow/slice/lanes4.mk``, and its sign-off
configurations ``partition_lanes4`` and ``slice_lanes4``. The two-lane
builds read ``rtl/`` itself and give the netlists and DEF files of release
1.2.

The derivative is in its first full pass. Its figures below come from the
runs named with them, and the run record "Four-lane derivative, first pass"
gives the rest.

Size
~~~~

=========================== ============ ============ ============ ============
Partition                   Two lanes    Four lanes   Four lanes   Four lanes
                            synthesis    synthesis    placed       routed
=========================== ============ ============ ============ ============
standard cells              29,171       36,641       40,634       43,241
registers                   --           9,696        --           --
cell area                   4,435 um²    5,392 um²    6,646 um²    7,056 um²
SLVT at synthesis           --           6.7%         --           --
=========================== ============ ============ ============ ============

Synthesis gives 36,641 cells, against the specification's estimate of
24,000 a partition and the limits' ceiling of 48,000 (finding DR-25 of the
:doc:`design_review`). Two more update lanes, reductions that add four
products a cycle, the wider read select and write fan-out, and an output
stage of twice the depth make the 26% over the two-lane netlist. The slice
top does not depend on ``LANES`` and synthesizes to 25,658 cells on the
derivative's partition views. Placed counts leave out taps and fillers;
the placed column is run lanes4-partition-place-2 and the routed one
lanes4-partition-route-2.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The width stays 199.92 um, because the bank row (eight banks of 16.72 um
and four pin-access channels of 16 um) sets it. The height follows from the
area measured at the first placement, which the flow made at the plan's
estimated outline of 199.92 x 190.89 um (run lanes4-partition-place-1):

* Measured area. 6,607.8 um² of cells, 158.3 um² of taps and 12,172.2 um²
  of macros, 18,938.3 um² in all.
* Core at 52%. 36,420 um², or 184.16 um at the core width of 197.76 um,
  rounded to 682 rows of 0.27 um (184.14 um).
* Die. With the core margin of 1.08 um on each side, 199.92 x 186.30 um,
  37,245 um².

==================== ===================== ===================== =====================
Quantity             Plan's estimate       Placed                Routed
==================== ===================== ===================== =====================
outline              199.92 x 190.9 um     199.92 x 186.30 um    199.92 x 186.30 um
die area             38,160 um²            37,245 um²            37,245 um²
core area            37,320 um²            36,413 um²            36,413 um²
cells, taps, macros  about 19,400 um²      18,974 um²            19,383 um²
utilisation          52%                   52.1%                 53.2%
==================== ===================== ===================== =====================

The placed column is run lanes4-partition-place-2, on the outline above, and
the routed one lanes4-partition-route-2. The clock tree, hold buffers and
repair add 1.1 points from placement to routing. The die area of 37,245 um²
is the figure for the partition's limits.

The bank row stands at the top edge (y 101.18 to 185.18 um), and the token
buffers and port registers at the spine edge, as in the two-lane partition.
The lane band between them grows from 52 to 62 um and holds the four lanes,
with the two reductions beside the read select. The output stage holds
1,720 cells, twice the two-lane stage, and at the two-lane region of 16 um
its cells overflowed 189 global-routing edges at placement; its region is
28 um tall (``OUTPUT_STAGE_UM``). The pin map is unchanged. Placed timing at
SS, with scan flops, clock gates, OCV and uncertainty, met with 63 ps to
spare.

The power grid takes M5 straps at 1.08 um, a fifth of the M6 pitch, from its
first layout (``PDN_M5_PITCH_UM``), because the partition's drop follows its
logic current. Clock buffers stay out of the 6 um channels west of the token
buffers, as at the grade.

Slice floorplan
~~~~~~~~~~~~~~~

Two rows of four partitions with channels of 10 um need 829.68 x 372.60 um.
The outline is 840 x 440 um (1.91:1, 369,600 um²), a whole multiple of the
derivative's bump period of 40 um in both directions. It leaves 5.16 um at
each end of the spine, a spine of 40 um, and 13.7 um at the north and south
edges. Token pins are on the west edge, result pins on the east, and the
ring, clocks, resets and scan come up the centre channel of the lower row
from the south edge, as in the two-lane slice.

Each rail has its own bump grid on the 40 um period, the VSS grid 20 um from
the VDD grid in x and y, each bump feeding the straps under a 16 um pad.
Pads on the slice edge are shared with the next slice, so the outline
counts 231 VDD and 200 VSS pads as feeds (``flow/slice/power_sources_lanes4.toml``).
The slice grid on M7 to M9 is the two-lane slice's.

Clock tree
~~~~~~~~~~

The partition tree is built as the grade's, with a budget of 260 ps, and the
flat figure is planned from the shift maximum at 580 ps at most against the
limit of 590 ps. The spine's tree takes the tree builder's own cells, without
the BUFx24 root and BUFx12f trunk of the two-lane slice: with them the first
layouts on the final partition reached 605 to 608 ps at SS, without them 569 ps.

The partitions' clock pins take a trunk of their own, built before the tree
(``flow/slice/partition_clock.tcl``): a BUFx16f leaf in the spine at each
column of partitions drives the column's two pins, a BUFx24 branch drives
the two leaves on each side of the core clock mux, and a BUFx24 root beside
the mux drives both branches. The tree builder balances the slice's
registers against the partitions' pins plus the partitions' own trees (the
view's ``max_clock_tree_path``, about 240 ps at SS), so the pins' arrival
sets the whole slice's. On the spine's tree the pins would hang seven levels
deep, at the ends of trunks that run first to the spine's register
clusters, and their arrival would follow the builder's choices for the
spine (run record "Four-lane slice: the partitions' clock trunk").

The collector's receive registers take words from the partitions' output
registers, which the tree clocked at the same latency, so that every
``col_`` path took hold buffers. The 24 clock gates of those registers move
one level up the tree after it is built (``EARLY_CLOCK_CELLS``,
``flow/slice/early_clock.tcl``), which clocks them earlier. Two levels
brought the ``col_`` paths down to 237 hold buffers but the flat skew to
108 ps, over the limit of 100 ps.

=================== ===================== ===================== ======================
Tree at SS          Budget                First clock tree,     Routed
                                          placed estimate
=================== ===================== ===================== ======================
partition           260 ps from ``clk``   202 to 274 ps         --
partitions' pins    --                    --                    329 to 334 ps
slice flat, func    590 ps, skew 100 ps   556 to 611 ps         510 to 570 ps, 59.5 ps
slice flat, shift   590 ps, skew 100 ps   601 to 660 ps         517 to 576 ps, 59.5 ps
=================== ===================== ===================== ======================

The first tree was checked in both modes before routing by ``make
check-clock-tree-cts-lanes4``, which times the flat slice on the routed
partition and the slice's placed parasitics. That estimate reads 41 ps over
the routed tree in func and 84 ps over it in shift, and fails the limit of
590 ps (``signoff/pending``); on the first pass's layout the wire from the
scan clock's input buffer to the core clock mux alone read 84 ps over. The
routed tree meets the limit with 20.2 ps to spare in func and 13.8 ps in
shift. The figures come from ``make check-clock-tree-cts-lanes4`` and
``make check-clock-tree-lanes4`` on route lanes4-slice-route-12, and the
partition's from the tree builder.

With the trunk, the repair at global route finds the ``col_`` paths short
of hold, since its estimate reads the pins earlier against the receive
registers than the routed slice does, and the ``col_data`` paths take 4,034
hold buffers (369 before the trunk; run record "Four-lane slice: the
partitions' clock trunk").

Boundary and hold
~~~~~~~~~~~~~~~~~

The boundary split stays 150 ps for the partition side and 850 ps for the
spine side. Two-lane partitions give every input a minimum delay of 0, so
their inputs take about 550 hold buffers. The derivative gives each input
group the shortest spine-side delay that the first flat layout measured at FF
(``scripts/boundary_hold.tcl``, from the spine register's data arrival at
the partition's pin to the mean clock arrival at the partition's
registers), less a fifth, and keeps 0 on ``scan_in``, because the slice
joins a partition's ``scan_out[0]`` to its ``scan_in[1]`` over a few microns
(finding DR-27).

============== =================== ================ ====================
Input group    First flat layout   Minimum delay    Final flat layout
               at FF, func         in the partition at FF, func
============== =================== ================ ====================
``bc_``        31.2 ps             24 ps            22.6 ps
``cfg_``       25.2 ps             20 ps            4.7 ps
``col_ready``  62.3 ps             49 ps            41.0 ps
``rst_n``      18.0 ps             14 ps            -3.0 ps
``scan_in``    27.3 ps             0                45.7 ps
============== =================== ================ ====================

The minimum delays are the partition's side of an agreement between the
levels, and flat hold at FF in both modes is their proof. The final slice's
spine tree differs from the first one's, so some spine sides came out
shorter than the partition assumed. The slice's hold repair, which reads the
partition's views, then adds the buffers on the spine side (nine on the
``bc_`` paths), and flat hold passes in both modes (``make
check-flat-timing-lanes4``).

Power and drop
~~~~~~~~~~~~~~

Sign-off counts the derivative's partition at 103.2 mW on the workload
(run lanes4-partition-signoff-1), against 98.4 mW at two lanes and the
plan's 120 to 135 mW, which had scaled the logic's power with the lanes'
work a cycle. The measured figure comes from the activity of the workload
run, and the macros keep their fixed figures. Its drop is 0.22% on
the worse rail, against the share of 0.3%, on the 1.08 um M5 straps.

The slice's drop was projected from that measured power before its first IR
run. Eight partitions and the spine's 6 mW give about 832 mW, 4.9% more than
release 1.0's 793.5 mW, on a die 8.7% larger, so the current density is
3.5% lower. Three quarters of release 1.0's drop (1.31% VDD, 1.55% VSS) lie
in the M8 and M9 meshes between bumps and scale with the square of the bump
period, (40/50)², and the rest with the current density alone:

* VSS: 1.55% x 0.965 x (0.75 x 0.64 + 0.25) = about 1.09%
* VDD: 1.31% x 0.965 x (0.75 x 0.64 + 0.25) = about 0.92%

both within the slice's share of 1.7%.

Sign-off then read 1.22% on VDD and 1.17% on VSS at 832.2 mW (run
lanes4-slice-signoff-1). ``make ir-layers-lanes4`` solves each rail again
from the same bumps and power and gives the worst drop reached on each
layer, from the bumps down to the partitions' M6 supply pins:

======== ========= ========= ========= ============== ==================
Rail     M9        M8        M7        M6 (pins)      Share of the drop
                                                      above M7
======== ========= ========= ========= ============== ==================
VDD      4.61 mV   4.71 mV   5.52 mV   8.66 mV, 1.24% 64%
VSS      5.16 mV   5.22 mV   6.82 mV   8.19 mV, 1.17% 83%
======== ========= ========= ========= ============== ==================

At the 40 um period the meshes carry less of the drop than the three
quarters of release 1.0, and the step from the M7 straps over the partitions
to their M6 pins, which the projection kept at release 1.0's share, is 3.1 mV
on VDD. That is why VDD came out 0.30 points over its projection. The map of
the VSS drop at the partitions' pins is ``doc/images/slice_ir_drop_lanes4.png``.
