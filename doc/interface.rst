PSA engine interface
====================

The engine receives events and in-band configuration on one AXI4-Stream port,
basis signals on a second one, and returns one result word per event on a third.
All three run on ``clk`` (120 MHz), the only clock. Events are grouped by the
engine from the stream alone, and the basis fetch block sends one pass over the
grid for every group. The reference model (``model/psa_model.py``) follows
these rules bit for bit.

Ports
-----

======================= ===== ===== =====================================================
port                    dir   width notes
======================= ===== ===== =====================================================
``clk``                 in    1     120 MHz
``rst_n``               in    1     active low, synchronous, registered at the pin for the
                                    reset tree, and also clears the tready and ``res_tvalid``
                                    flops directly
``evt_tdata``           in    64    event stream
``evt_tvalid``          in    1
``evt_tlast``           in    1     last beat of a packet
``evt_tready``          out   1
``bas_tdata``           in    64    basis stream
``bas_tvalid``          in    1
``bas_tlast``           in    1     last beat of a pass, accepted and ignored
``bas_tready``          out   1
``res_tdata``           out   64    result word
``res_tvalid``          out   1
``res_tready``          in    1     not registered, see below
``scan_en``             in    1     high in scan shift, low in function. A scan shift leaves
                                    every flop arbitrary, so functional use resumes only after
                                    a reset.
``scan_in``             in    6     scan chain inputs, connected in the layout
``scan_out``            out   6     scan chain outputs, tied low in the RTL
======================= ===== ===== =====================================================

The block has a parameter ``LANES`` (6 in this block, 4 to 7 accepted by the
RTL). Every stream follows AXI4-Stream: a beat moves at a rising edge where
``tvalid`` and ``tready`` are both high, a source holds ``tdata`` and ``tlast``
stable while ``tvalid`` waits for ``tready``, and ``tvalid`` never waits for
``tready``.

Every data and handshake input is captured in a flop at its pin, and every output
comes straight from a flop. The exception is ``res_tready``, which steers the next
state of the ``res_tvalid`` and ``res_tdata`` flops directly. A registered copy
would let the engine drop or repeat a result in the cycle after the sink lowers
``res_tready``, so we give it the west input budget into that logic instead.
``scan_en`` is a static mode input that drives the clock gates and the scan
flops, and it is not registered either.

Port budgets count from the mean clock arrival at the registers.

================================================ ========== ===============
ports                                            mode       budget
================================================ ========== ===============
west inputs (``evt_*``, ``res_tready``,          func       3.3 ns input
``rst_n``, ``scan_en``, ``scan_in``)
west outputs (``evt_tready``, ``res_*``,         func       3.7 ns output
``scan_out``)
basis port (``bas_*``), inputs and               func       4.5 ns
``bas_tready``
every port                                       shift      16 ns (40% of 40 ns)
================================================ ========== ===============

Event stream packets
--------------------

Every packet is a header beat followed by payload beats, and it ends with the
beat that has ``evt_tlast`` set. The header gives the type in bits [63:60].
Header bits not listed here are reserved and ignored.

====== ============ ========================================= ======================
type   packet       header fields                             payload
====== ============ ========================================= ======================
0      event        gain [15:0] (Q4.12 unsigned),             30 beats of samples
                    group-end flag [16]
1      matrix       none                                      9 beats of coefficients
2      grid size    G - 1 in [11:0]                           none
3      group end    none                                      none
4..15  unknown                                                dropped through tlast
====== ============ ========================================= ======================

An event has six traces of 20 samples (core, hit segment, neighbors 1 to 4). The
payload is trace-major, so sample n of trace t sits in beat 5t + n/4, in the
16-bit lane n mod 4 at bits [16k+15:16k] (k = n mod 4). A sample is 14-bit two's
complement in bits [13:0] of its lane, and bits [15:14] are ignored.

The engine always sees exactly 30 payload beats per event. A short payload is
padded with zero beats, a long one is cut after beat 30 and the rest is dropped up
to ``tlast``. An event header with ``tlast`` set has an all-zero payload and still
gives a result. Every event header gives exactly one result.

A matrix payload holds the 36 Q1.15 coefficients ``C[i][j]`` of the crosstalk
matrix, four per beat, lowest lane first. Beat k, lane q holds coefficient number
4k + q, which is row i = (4k + q) / 6 and column j = (4k + q) mod 6. Row i gives
corrected trace i. A short matrix packet writes only the coefficients it carries
and the others keep their values. Beats after the ninth are dropped.

A grid-size packet sets G from bits [11:0] plus one, so G is 1 to 4096. Its
payload beats, if any, are dropped. A group-end packet is a header alone, and its
payload beats, if any, are dropped as well. Unknown types are dropped up to
``tlast`` and have no other effect, so they neither close nor open a group.

Groups
------

A group is one to four consecutive events. It is searched as one unit against
one basis pass, and its results leave in event order. An open group closes:

* after its fourth event,
* after an event whose group-end flag is set,
* at a group-end packet,
* before a matrix packet or a grid-size packet.

A group-end packet with no open group does nothing. There is no time-out, so an
open group gives no result until one of these closes it.

A group takes the grid size in force at its first event, in stream order, and
keeps it. A grid-size packet therefore applies to groups whose first event comes
after it, and it takes effect in the decoder at once, whatever earlier groups are
doing. A matrix packet applies to the events after it. The decoder holds it until
ingest has finished every earlier event, and the event stream stalls meanwhile.

For example, the stream ``grid(600) event event(flag) grid(48) event matrix event
group-end`` forms three groups: two events at G = 600, one at G = 48 with the old
matrix, and one at G = 48 with the new matrix.

Basis stream
------------

The fetch block sends one pass per group, in group order. A pass
is ceil(G / (4 x LANES)) chunks, and a chunk holds 4 x LANES grid points in
120 x LANES beats (720 beats at six lanes). Inside chunk c, beat b is ::

    b = (p * 30 + w) * LANES + l

for slot p (0 to 3), word pair w (0 to 29) and lane l (0 to LANES - 1). The beat
holds samples 4w to 4w + 3 of point (c, p, l), counted trace-major over the six
traces as in an event payload (flattened sample s = 20t + n), with sample 4w + k
in lane k at bits [16k+15:16k]. A sample is 14-bit two's complement in bits
[13:0], and bits [15:14] are ignored. Point (c, p, l) has grid index
(4c + p) x LANES + l. Points with an index of G or more take no part, so the
content of padding points is free.

At six lanes, beats 0 to 5 carry samples 0 to 3 of points 0 to 5, beat 6 carries
samples 4 to 7 of point 0, beat 180 starts slot 1 with point 6, and chunk 1 starts
at beat 720 with point 24. G = 600 takes 25 chunks (18,000 beats), G = 50 takes 3
chunks with points 50 to 71 unused, and G = 4096 takes 171 chunks (123,120
beats).

The engine frames passes by count from each group's G and ignores ``bas_tlast``.
A pass of the wrong length therefore misaligns every later pass, and the engine
cannot detect it. Results stay wrong until both blocks are reset together.

Basis beats that arrive before any group is open wait. The loader starts a pass
only once the decoder has accepted the first event header of its group, and
``bas_tready`` stays high only while the basis input FIFO (4 entries behind the
pin stage) has space.

Arithmetic
----------

Ingest corrects crosstalk and applies the gain, with exact products and sum and a
single rounding at the output. The treatment of coefficient quantization and
product round-off follows Finite Word Length Effects in IIR Filters, section
2.2.2. With x[j][n] the sign-extended 14-bit sample of trace j and g the gain::

    y[i][n] = sum over j of C[i][j] * x[j][n]           (exact, |y| < 2^31)

    z[i][n] = sat16(floor((y[i][n] * g + 2^26) / 2^27))

This rounds half up, toward plus infinity. For example, with C[0][0] = 0x4000
(0.5) and g = 0x1000 (1.0), a sample of 3 gives z = 2 and a sample of -3 gives
z = -1. sat16 clamps to -32768 and 32767. With the reset matrix (0x7FFF on the
diagonal) and g = 0x1000, z equals x for every 14-bit sample.

Word 10t + n/2 of an event's trace-buffer slot holds z[t][n] in [15:0] and
z[t][n+1] in [31:16] (n even). Bank word 2w + h of a point holds its samples
4w + 2h in [15:0] and 4w + 2h + 1 in [31:16]. Word w of the trace and word w of
the point therefore hold the same two sample positions.

The search runs one round per chunk c, slot p and event e, in that order. In a
round, each enabled lane l compares point (c, p, l) with event e, word by word
for w = 0 to 59:

1. For both halves, r = z - b, where b is bits [13:0] of the basis sample sign
   extended (r is 17-bit signed).
2. Each r is squared and shifted right by 6 (floor).
3. Both terms are added to the 32-bit sum, which saturates at 2^32 - 1.
4. If the sum is now at least the event's best (as it stood when the round
   started), the point stops.

A point that stops at word w has a pair count of w + 1. A point that runs to the
end has a pair count of 60 and is a candidate, and its sum is below the best.
The reduction takes the candidate with the smallest sum, the lower lane on a tie,
and it replaces the event's best sum and index with that sum and the point's grid
index. A later point whose final sum equals the best stops (at word 59 or
earlier) and is no candidate, so ties go to the lower grid index overall. The
event's count adds the pair count of every enabled point and saturates at
2^20 - 1. A point with an index of G or more takes no part and adds nothing.

Every event of a group starts at best 2^32 - 1, index 0 and count 0. A round for
event e starts only when e's best includes every earlier round of e.

Two saturations cannot be reached with legal operands, so a testbench cannot hit
them. The largest term is floor(40959^2 / 64) = 26,213,120, so a full round sums
to at most 3,145,574,400, below 2^32 - 1. This also means the first round of an
event never stops. The largest count is 60 x 4096 = 245,760, below 2^20 - 1.
Because point 0 always takes part, the first round always gives a candidate and
the index always names a real point.

Results
-------

One result word leaves per event, in event order across all groups.

========== ============ ===========================================
bits       field        content
========== ============ ===========================================
[63:52]    index        grid index of the best point
[51:20]    chi-square   best sum
[19:0]     count        pair count over every enabled point
========== ============ ===========================================

Memory maps
-----------

The trace buffer is one 512 x 32 two-port SRAM with eight slots of 64 words.
Slot s = 4h + e holds event e of a group in half h, at address 64s + w for
word w (0 to 59). Groups alternate halves, starting with half 0 after reset.

Each lane has its own 512 x 32 bank. Word w of slot p in bank half h is at
address 256h + 64p + w. Chunks alternate bank halves across group boundaries,
starting with half 0 after reset.

In ``psa-sp`` each memory is two single-port macros, one for each half, with the
same maps (Single-port derivative psa-sp, below).

Memory reads
------------

A round reads a slot's 60 words, one a cycle, from the trace buffer and every bank. Since release 1.5 a
bank is read only for the words that its lane can still add. A lane's read stage marks each word live or
dead: the round's first word is always live, and the words after it stay live until the lane's stop for
that round comes back from the loop. The stop of word s is seen by the read stage in time to drop word
s + 8, so a lane that stops at word s reads words 0 to s + 7 of that round. A disabled point stops at word
0. A stop never reaches into the next round, since it carries the parity of its round.

The trace buffer reads a word when it is a round's first word, or when some bank read the word before it.
Writes are not gated: each word of an ingested event is one trace-buffer write, and each basis word is one
bank write. Every read or write is one cycle with the port's ``MEN`` high, and a port whose ``MEN`` is low
does nothing. In ``psa-sp`` a read is one cycle with the macro's ``A_REN`` high and a write one cycle with its
``A_WEN`` high, and the counts below apply to the two macros of a memory together.

================== ===============================================================================
memory             reads per round of 60 words
================== ===============================================================================
bank of lane l     ``R(l) = 60`` if the lane does not stop in the round, else ``min(60, s + 8)``
trace buffer       ``min(60, 1 + max R(l))`` over the lanes
================== ===============================================================================

For example, a round in which the lanes stop at words 3, 5, 9, 14, 20 and 58 reads the banks 11, 13, 17,
22, 28 and 60 times and the trace buffer 60 times. The model counts the reads of each memory per round and
per event (``python3 model/psa_model.py accesses CASE``), and a test holds the RTL to these counts. The
result, pair count and cycle of every result do not depend on the gating.

Ordering and common resources
-----------------------------

The order of results is fixed. Everything else that can meet on one resource is
listed here with its outcome, or with the note that the order is free.

============================================ =============================================
situation                                    outcome
============================================ =============================================
matrix packet while earlier events are       Held in the decoder until ingest has finished
still in ingest                              every earlier event. The event stream stalls.
                                             Earlier events use the old matrix.
matrix packet while earlier groups are       No wait for the search, which reads corrected
searched                                     samples only.
grid-size packet while earlier groups wait   Applied at once. Every group keeps the G it
or are searched                              took at its first event.
a group needs a trace-buffer half that is    Its first event header waits in the decoder
still being searched                         until the last round of the older group has
                                             read the half. The event stream stalls.
the loader needs a bank half that is still   The loader waits until the last round of that
being searched                               chunk has read the half. ``bas_tready`` falls
                                             once the basis FIFO is full.
``res_tready`` low while the best table      The best table holds two groups. The first
is full                                      round of a third group waits for a free entry,
                                             then trace and bank halves stay occupied and
                                             both input streams stall. Nothing is lost,
                                             and results resume in order.
basis beat before any group is open          Waits in the basis FIFO. ``bas_tready`` stays
                                             high only while the FIFO has space.
the reduction writes one event's best while  Different entries, both take effect. The
a round of another event reads the table     reading round gets its own event's best, which
                                             already holds every earlier round of that
                                             event. A round never reads an entry that is
                                             still to be written, by the round-start rule.
ingest writes the trace buffer while rounds  Always different halves, no conflict.
read it
the loader writes a bank while lanes read it Always different halves, no conflict.
timing of the event stream against the       Free. Passes are paired with groups by order
basis stream                                 alone.
cycles in which a ``tready`` rises or falls, Free, within AXI4-Stream, except in the cycles
and the cycle of each result                 that the Reset table gives. A test must check
                                             order and content only, except for the
                                             throughput figures below.
two configuration packets in a row           Applied in stream order.
the pass of a group that is still open       Loaded into free bank halves as it arrives.
                                             The group's rounds start once it is closed
                                             and its events are ingested.
============================================ =============================================

Throughput
----------

In steady state, a group of N events takes ::

    max(240 * N, 120 * LANES)

cycles per chunk. The first term is the search (4 slots x N events x 60 cycles)
and the second is the basis port at one beat per cycle. At six lanes a group of
four takes 960 cycles per chunk, which gives 24,000 cycles per group and 6,000
cycles per event at G = 600, with the basis port 75% busy. This figure has no
slack: rounds follow each other with no idle cycle, across chunk and group
boundaries too. Groups of one to three at six lanes are bound by the basis port
at 720 cycles per chunk (9,000 cycles per event for groups of two at G = 600).

The seven-lane derivative (psa7) holds 28 points in a chunk, so G = 600 takes 22
chunks, and the last 16 points of the last chunk are unused. A group of four is
still bound by the search at 960 cycles per chunk, which gives 21,120 cycles per
group and 5,280 cycles per event at G = 600, again with no slack. The basis port
is busy 840 of the 960 cycles (87.5%). Groups of one to three at seven lanes are
bound by the basis port at 840 cycles per chunk.

For groups of four these figures equal the block's stated rate of 60 x G / LANES
cycles per event only when G is a multiple of 4 x LANES, since a pass takes whole
chunks. Otherwise the padding points of the last chunk cost as much as real ones,
so psa7's 5,280 at G = 600 stands against 60 x 600 / 7 = 5,143, and six lanes take
1,200 cycles per event at G = 100 (five chunks of 24 points) against 1,000.

================= ====== ======= ========================= =========== ==========
block             lanes  clock   cycles per event          time per    basis port
                                 (G = 600, groups of four) event       busy
================= ====== ======= ========================= =========== ==========
psa-120           6      120 MHz 6,000                     50.0 us     75%
psa-140           6      140 MHz 6,000                     42.9 us     75%
psa7              7      120 MHz 5,280                     44.0 us     87.5%
psa-sp            6      120 MHz 6,000                     50.0 us     75%
================= ====== ======= ========================= =========== ==========

Steady state here means ``res_tready`` high, the basis source never idle while the
engine can take a beat, and the event stream at least one group ahead. The first
chunk of a run also waits for its own load (120 x LANES cycles) and the pipeline.

Two cases depend on the RTL, and tests allow for them:

* Where 240 x N equals 120 x LANES (N = 3 at six lanes, N = 2 at four lanes),
  the search and the load of a chunk take the same time, so the handover of the
  bank halves adds a few cycles per chunk. A test accepts up to 5% above it.
* A group of one must wait for the reduction between its rounds, so it takes at
  least 4 x (60 + D) cycles per chunk, where D is the latency from a round's last
  word to its best in the table. D must stay below 120 cycles, so at six lanes a
  group of one stays at 720 cycles per chunk (a test accepts 2%). Where
  4 x (60 + D) exceeds 120 x LANES (possible at four or five lanes), a group of one
  takes within 10% of 4 x (60 + D) cycles per chunk.

Reset
-----

``rst_n`` is synchronous and active low, and the block has a single clock
domain, so a reset of the block is the only reset. Its minimum length is one
rising edge with ``rst_n`` low, and it may last any number of cycles. Until the
first rising edge with ``rst_n`` low, the state and every output are undefined, so
the top holds ``rst_n`` low from power-up.

Let ``rst_n`` first be sampled low at edge k and first sampled high again at
edge m (m = k + 1 for a minimum-length reset).

=================================== ==============================================
when                                what happens
=================================== ==============================================
edge k                              Transfers on every port still complete. A
                                    result transferred here is delivered, and
                                    input beats taken here are lost.
from the cycle after edge k         ``evt_tready``, ``bas_tready`` and
                                    ``res_tvalid`` are low, so no transfer
                                    happens on any port.
edges k + 3 to m + 2                Every unit is reset.
edge m + 3                          Units run.
cycle after edge m + 3              ``evt_tready`` and ``bas_tready`` rise.
edge m + 4                          First possible input transfer.
=================================== ==============================================

A reset loses every event, packet in progress, open or waiting group, basis beat
and pass in progress, and every result not yet transferred, including those held
in the best table. The decoder then expects a header and the loader the first
beat of a pass. Datapath registers and memory contents are not reset, and they
are not visible at the ports. ``res_tdata`` is undefined while ``res_tvalid`` is
low.

================================ =============================================
state                            after reset
================================ =============================================
crosstalk matrix                 identity, 0x7FFF on the diagonal, 0 elsewhere
grid size                        G = 4 x LANES (24 at six lanes)
open group                       none
waiting and searched groups      none
trace-buffer halves              both free, next group in half 0
bank halves                      both free, next chunk in half 0
best table                       empty
``evt_tready``, ``bas_tready``   low until the cycle after edge m + 3
``res_tvalid``                   low until a result is ready
================================ =============================================

Configuration state
-------------------

The engine has no software-visible registers. Configuration arrives in-band on
the event stream and lives in the state below, which a test observes only
through the results.

==================== ============== ====================================================
state                size           written by
==================== ============== ====================================================
matrix ``C[i][j]``   36 x 16 bits   matrix packets, coefficient by coefficient
grid size            12 bits, G - 1 grid-size packets, taken by each group at its first
                                    event
open group           0 to 3 events  event headers, group-end packets and configuration
                                    packets
==================== ============== ====================================================

Integration rules
-----------------

The trigger block and the basis fetch block see the same event stream, and the
fetch block must apply exactly the same grouping rules to send one pass per
group with the length given by the group's G. The following rules keep the two
in step.

* The trigger block must close every group of fewer than four events, with the
  group-end flag or a group-end packet, because an open group waits without a
  time-out.
* After an engine reset, the trigger block restarts at a packet boundary and
  resends its configuration (matrix and grid size) before any event, because the
  engine has returned to the identity matrix and G = 4 x LANES.
* After an engine reset, the fetch block restarts at a pass boundary, discards its
  open group and any pending passes, and returns its grid size to 4 x LANES.
  Both sides then agree on grouping again from the next packet.
* Neither stream carries a tag, so nothing in flight at a reset can be recovered
  and no stream can be resumed in the middle.

Single-port derivative psa-sp
-----------------------------

``psa-sp`` is the six-lane block at 120 MHz with each of its seven memories built from two single-port
``RM_IHPSG13_1P_256x32_c2_bm_bist`` macros (256 x 32) instead of one two-port 512 x 32 macro. Address bit 8,
the half of the memory maps above, picks the macro: half 0 holds addresses 0 to 255 and half 1 addresses 256 to
511. A trace-buffer half therefore holds one group's four event slots, and a bank half one chunk of its lane's
points. The ports, packets, results, throughput, reset, memory maps and read rules are those of the six-lane
block, and everything else in this document applies unless this section says otherwise. The product's design
description (``designs/psa-sp.json``) defines the macro ``PSA_SRAM_SP``, which selects the single-port build of
the memory wrapper (``rtl/psa_sram.sv``), and the bench runs and cases of the six-lane block apply as they are.

The derivative departs by design from the block's stated memories, seven two-port 512 x 32 macros with the
insertion cap at their clock pins. Its requirement is the plan's section Single-port derivative psa-sp
(``doc/plan.rst``) together with its own limits file, ``signoff/psa-sp.limits.toml`` (finding S4 of the review of
the single-port plan). This section gives what verification needs from it.

Macros and outline
~~~~~~~~~~~~~~~~~~

============================ ========================================== ==========================================
memory                       half 0, addresses 0 to 255                 half 1, addresses 256 to 511
============================ ========================================== ==========================================
trace buffer                 ``u_trace_buffer.g_half[0].u_macro``       ``u_trace_buffer.g_half[1].u_macro``
bank of lane N (0 to 5)      ``g_lane[N].u_bank.g_half[0].u_macro``     ``g_lane[N].u_bank.g_half[1].u_macro``
============================ ========================================== ==========================================

The fourteen macros have one clock pin each (``A_CLK``). The clock tree must reach all fourteen, as well as every
flop, within the insertion cap of 2.7 ns at the slow corner. The die area is at most 2,950,000 um2 (the
derivative's limit), and the outline fixed at its RTL freeze is a die of 2,069.76 x 1,387.26 um (2,871,295 um2,
1.49:1) around a core of 2,049.60 x 1,364.58 um.

Each macro's pins are tied or driven as below. ``write``, ``read`` and the addresses are the memory's own write
and read requests, as in the two-port products.

====================== ==========================================================================================
pin                    connection
====================== ==========================================================================================
``A_MEN``              tied high
``A_WEN``              ``write`` with write-address bit 8 equal to the macro's half
``A_REN``              ``read`` with read-address bit 8 equal to the macro's half
``A_ADDR``             write address bits [7:0] in a cycle with ``A_WEN`` high, else read address bits [7:0]
``A_DIN``              write data
``A_BM``               all ones
``A_DLY``              tied high
``A_BIST_*``           tied low
====================== ==========================================================================================

A macro makes an access only at an edge with ``A_WEN`` or ``A_REN`` high. At an edge with both low it does
nothing, and its output holds the word of its last read.

One access per macro and cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In every cycle each macro is written, read or idle, never written and read. The schedule guarantees it, because a
memory is always read and written in different halves (Ordering and common resources): ingest writes the
trace-buffer half that no round reads, and the loader writes the bank half that no lane reads. A group's first
event header waits until the last round of the older group has read its trace-buffer half, and the loader waits
until the last round of a chunk has read its bank half. The loader and the sequencer both start from bank half 0
after reset and toggle together. The trace-word skip and the live bits only remove reads. In the RTL a loader
write lands at least three edges after the last read of its half, and a group's first trace-buffer read at least
five edges after ingest's last write to that half.

A read and a write of one macro at the same edge would be a write-through: the macro takes the write address,
stores the word and returns it as read data in place of the word at the read address. Such a cycle is therefore a
design error.

Collision assertion
~~~~~~~~~~~~~~~~~~~

Every memory's wrapper carries an assertion that reports an error at any edge where one of its macros has both
``A_WEN`` and ``A_REN`` high. It runs in every simulation of the RTL, and the following rule arms it:

* It is armed from the first edge after the reset has reached both units that drive the memory's ports: ingest
  and the sequencer for the trace buffer, the loader and the bank's own lane for a bank. With ``rst_n`` first
  sampled low at edge k (Reset), the units are reset at edge k + 3, so the check starts at edge k + 4.
* It checks only edges at which ``scan_en`` is low.
* A scan shift (``scan_en`` high) disarms it until the next reset.
* Once armed, it also reports a write or read enable of either macro that is unknown (four-state runs).

Before the reset has reached those units, and after a shift, their enables and address halves are arbitrary in a
run from a random state (unknown in a four-state run), and a read and a write of one half there means nothing. A
bench run that starts without a reset is therefore not checked until its first reset.

Read data
~~~~~~~~~

The memory's read data is the output of the macro that the last read addressed. A flop loads address bit 8 at
every read and selects between the two macro outputs, and each macro holds its output until its own next read.
Read data is therefore valid in the cycle after the read and holds until the memory's next read, as with the
two-port macro, whatever the other macro does meanwhile.

Access counts
~~~~~~~~~~~~~

A test compares each macro's accesses in the RTL with the model's, split by half:

* reads per round, by the rules of Memory reads,
* bank writes per chunk, 240 words in one half of each bank,
* trace-buffer writes per event, 60 words in one half.

Writes are not compared per round, because the loader follows the basis stream, whose timing against the search
is free (Ordering and common resources). One idle basis beat can move a chunk's writes from one round to the
next.

Trial: single-event groups
--------------------------

A trial variant of the packet decoder (``eco/single_event/psa_packet.sv``)
adds single-event groups. It serves only to qualify the metal-only ECO stage
and is not part of any release. The released design ignores the bit below,
like every reserved header bit. The reference model follows the variant when its
single-event option is set.

====== ============ ===================================== ===========
type   packet       added header field                    after reset
====== ============ ===================================== ===========
2      grid size    single-event mode [16] (1 on, 0 off)  off
====== ============ ===================================== ===========

The mode is taken at the same moment as the grid size. The grid-size packet
first closes any open group, as before, so the mode applies to every group whose
first event comes after the packet. Reset turns the mode off.

While the mode is on, every event closes its group, as if its group-end flag
were set, so every group holds exactly one event and takes its own basis pass.
All other rules of this document are unchanged. The basis fetch block must
follow the mode as well, because it sends one pass per group.

For example, the stream ``grid(24, mode on) event event event grid(30, mode
off) event event(flag)`` forms four groups in the trial variant: three of one
event at G = 24 and one of two events at G = 30. The released design forms two
groups: the three events at G = 24, which the second grid-size packet closes, and
the last two at G = 30.
