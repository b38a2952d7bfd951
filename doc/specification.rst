Trigger summary processor
=========================

``trigger_summary`` is the core of the barrel calorimeter trigger summary ASIC.
It is one flat IHP SG13G2 block clocked at 120.24 MHz, with about 44,000
standard cells and 12 SRAM macros. Two chips run side by side, one for each
calorimeter, and exchange subregion sums so that each can subtract the pileup
density of the opposite side. This document is the specification that the RTL,
the reference model and the testbench are written from. The ports, the ring
register map and every outcome where requests meet are tabulated in
:doc:`interface`.

Event flow
----------

A frame is one event's grid of 48 x 64 tower sums of 12 bits (eta 0 to 47, phi
0 to 63). It arrives on ``tow_data`` as 192 words of 16 towers. Word k
(k = 0 to 191) holds phi row k / 3 and eta columns 16 (k mod 3) to
16 (k mod 3) + 15, with tower c of the word in bits 12c + 11 to 12c.
``tow_sof`` marks word 0, and ``tow_valid`` qualifies every word. Gaps are
allowed anywhere, so one frame takes at least 192 cycles.

The block computes the following quantities from each frame.

================ ================================================== ====== ===========
Quantity         Definition                                         Count  Width
================ ================================================== ====== ===========
gamma patch      2 x 2 towers, anchor (eta, phi), eta 0 to 46,       2,961  14 bits
                 phi 0 to 62
gamma region     24 eta x 4 phi of anchors, r = 2 (phi / 4) +         32
                 eta / 24
gamma candidate  largest gamma patch of a region; a tie goes to the     32  14 + 6 + 6
                 anchor that comes first in stream order (lower
                 phi, then lower eta)
subregion        4 x 4 towers, s = 12 sp + se (se = eta / 4,           192  16 bits
                 sp = phi / 4)
jet patch        2 x 2 subregions sliding by one, p = 11 jp + je,      165  18 bits
                 je 0 to 10, jp 0 to 14
================ ================================================== ====== ===========

No sum can overflow: a jet patch of 64 towers at 4095 is 262,080, below 2^18.

Pileup subtraction
~~~~~~~~~~~~~~~~~~

The pileup density of an event is the lower median of the partner chip's jet
patches that the event's mask enables: with N enabled patches it is the value
of rank floor((N - 1) / 2) counted from the smallest, and 0 when N is 0. Bit p
of the mask enables partner jet patch p.

Each own jet patch is reduced by the median, and each gamma candidate by
floor(median / 16), since a gamma patch covers 4 of a jet patch's 64 towers.
Both subtractions saturate at 0. A patch passes a threshold when its reduced
energy is at or above it.

The four trigger bits are the OR over all own jet patches (``trg_jet_low``,
``trg_jet_high``) and over all 32 candidates (``trg_gamma_low``,
``trg_gamma_high``) of the pass flag for each threshold, ANDed with the event's
trigger enable. Because the subtraction is monotonic, the compare unit
evaluates the bits on the largest own jet patch and the largest candidate. The
readout carries the pass flags of every jet patch and every candidate, which
are not ANDed with the trigger enable.

An event whose partner frame is missing, late or mismatched uses a median of 0
and sets ``trg_error``. A short frame gives all four trigger bits 0 and sets
``trg_error``.

Event counts and pairing
~~~~~~~~~~~~~~~~~~~~~~~~

Every frame that starts with ``tow_sof`` is an event and has two counts of 16
bits.

* The local count starts at 0 after a core reset and increases by one at each
  accepted ``tow_sof``. It is never changed otherwise. ``trg_event`` carries its
  low four bits, and ``l1_event`` names an event by them.
* The pairing count is sent to the partner chip in the header of the event's
  partner frame, and is compared with the header that arrives from it. It
  starts at 0 after a core reset and increases by one at each accepted
  ``tow_sof``.

One chip of the pair is the count leader (ring field ``count_leader``). When the
header of the partner frame that is paired with an own frame carries a count
other than the own pairing count, the event is mismatched. The leader keeps its
counts. The follower takes the partner's count as the pairing count of this
event, and counts on from it, so a reset or a lost frame on one chip costs one
event and not every later one. Both counts appear in the readout header. A
short event's readout header carries the pairing count it had at its
``tow_sof``. A mismatched header paired with it at its ``tow_sof`` or while
its frame is open still aligns a follower's later counts. A header that comes
after a short frame has closed is dropped with its frame and aligns nothing.

A partner header is paired with an own frame by time, measured at the ports. A
``tow_sof`` at the same edge as the header counts as before it. The header
pairs with the latest own ``tow_sof`` at most 96 cycles before it, if that own
frame has no partner yet. Otherwise it pairs with the first own ``tow_sof`` at
most 96 cycles after it, and is held until then. A header that arrives while
another is held replaces it, and the held one is dropped with its frame. This
holds at the edge of the own ``tow_sof`` that the held one waits for too, so the
new header pairs with that frame. A header that pairs with no own frame is
dropped with its frame. A follower whose stream runs up to 96 cycles behind or
ahead of the leader therefore pairs the right frames.

A complete own frame whose last word arrives at port cycle L waits for its
paired partner frame until cycle L + W, where W is the event's partner wait
clamped to 70. The partner frame is on time if its last sum word arrives at a
cycle P with P - L at most W. A partner frame that has not ended by then is
late, and one that never paired is missing. A partner frame cut short by the
next partner header counts as missing, and so does one that lost a sum word to
a full receiver queue (Median unit). Either way the event uses a median of 0
and sets ``trg_error``. W must exceed the partner's normal lag of about 18
cycles plus both link blocks' delay and the skew between the chips; its reset
value is 70.

Frame length errors
~~~~~~~~~~~~~~~~~~~

A frame is complete when its 192nd word arrives. A frame closes short when a
``tow_sof`` arrives before its 192nd word, or when no word arrives for 56
cycles. A short frame still gives exactly one ``trg_valid``, with
``trg_error`` and all trigger bits 0. It is not stored, and its partner frame
is dropped.

A word with ``tow_valid`` and without ``tow_sof`` while no frame is open is a
stray word, the tail of a long frame. It is dropped. The long frame's own
trigger has normally left by then, so the error is reported with the next
event: its ``trg_error`` is set and its readout header carries the long flag.
After a core reset, words before the first ``tow_sof`` are ignored without an
error.

Trigger output order
~~~~~~~~~~~~~~~~~~~~

``trg_valid`` pulses once for every event, in the order of the events'
``tow_sof``. At most two complete events are in flight between ``tow_sof`` and
``trg_valid``, because a complete frame takes 192 cycles and its trigger leaves
at most 80 cycles after its last word. A short event hands its configuration
entry back when it closes and keeps only its counts, its flags and the trigger
enable of the copy it took at its ``tow_sof``. Short events wait in a queue of
eight behind the complete event ahead of them. When that queue is full, a
further short event still takes a local count but gives no ``trg_valid``. It
sets ``trg_error`` and the queue-overflow flag of the next event in ``tow_sof``
order that gives a ``trg_valid``, and the level-1 system sees the gap in
``trg_event``.

Configuration
-------------

The configuration is written over the register ring (:doc:`interface` gives
the map). Each event carries its own copy. The core keeps the latest ring
transfer as the pending copy, which becomes the event's active copy at the
event's ``tow_sof``. The active copy travels with its event: the median unit
takes the mask and N from it when it starts that event's search, and the event
descriptor keeps the median and thresholds for the trigger bits and the
readout's pass flags. A configuration change therefore never mixes fields of
two transfers within one event, and never changes an event that has already
started.

The readout tells the two chips apart. Header word 0 bit 20 carries
``count_leader`` of the pending copy at the edge where the word enters the
output stage, which is the output register, or the skid register while
``ro_ready`` is low. A word held there keeps its bit. Until the first transfer
after a core reset the bit is 0, the field's reset value. Release 1.0 sends 0
in this bit.

After a core reset the core holds no valid pending copy. It asks the ring side
to transfer its holding register again, and events that start before the
transfer arrives take the reset values with the trigger enable at 0.

Latency budget
--------------

Latency is counted in cycles from the later of the last own tower word and the
last partner sum word at the ports to ``trg_valid`` at its port: a word that
the input register takes at edge L and a ``trg_valid`` that a receiver takes at
edge T are T - L cycles apart. This is also the number of registers on the
path, the input and output registers included, which is how the table counts.
The limit is 80 cycles (665 ns), the level-1 budget.

The engine's line is set by its last jet row: the 11 patches of jet row 14 all
need tower row 63 and leave one a cycle, and the largest jet patch is taken
from the registered jet output, so the engine needs 13 cycles at 16 columns
(14 at 24). On the partner side, the last sum word passes the receiver's stage
register, the queue's head register and the vertical sum register, and its
patch row enters the median array in the cycle in which the search starts.
Compare is four registers: the flag that the event's last result is in (for a
short event, its row in the event queue), the issue stage, the subtract stage
and the descriptor.

======================================= ======== ======== ======== ========
Step                                    Own side Partner  Given up Closed
                                        last     last     at wait  short
======================================= ======== ======== ======== ========
input register                          1        1        1        1
idle cycles until the timeout                                      56
stage register                          1        1        1        1
last jet row to the engine's result     13
queue head and vertical sums                     2
last patch row into the median array             1
median search, two cycles a bit, and             37
result
wait, W + 1 cycles at W = 70                              71
registered partner outcome                       1        1
compare                                 4        4        4        4
output register                         1        1        1        1
total, against 80                       20       48       79       63
======================================= ======== ======== ======== ========

The wait takes W + 1 cycles, not W. A last sum word at L + W is still on time,
and the receiver gives the frame up only in the cycle after that word would
have reached its stage register: its counter reads 1 in the cycle after the
own frame's stage register and gives up once it exceeds W. A late event
therefore triggers W + 9 cycles after its own last word, 79 at the clamp of
70, which leaves one cycle of the budget.

The own side's 20 cycles hold when the partner's outcome is known in time:
the partner frame ended at least 28 cycles (48 - 20) before the own frame, or
it is known to be missing or mismatched by the own last word. When the partner
frame ends later than that, the median sets the trigger, 48 cycles after the
partner's last word, and the event belongs to the partner column: it gives
exactly 48 when the partner ends last, and 48 - (L - P) from the own last word
L when the partner's last word P comes less than 28 cycles before it. A partner
frame cut short by the next partner header at cycle C after the own last word
is decided there, C - L + 9 cycles after it, which stays within the wait's
bound.

A frame closed by the 56-cycle timeout gives 63 cycles from its last word.
One closed by an early ``tow_sof`` at cycle S gives S - L + 7, and S - L is at
most 56, since a later word would find the frame closed, so the timeout is the
worst case. A short event that waits behind a complete event leaves one cycle
after that event's trigger at the earliest, and its latency is counted from
that trigger.

The partner figures hold for a partner at its pace. The words of a faster
partner can wait in the receiver's queue (Median unit), which delays their
event's median by the time they wait.

The testbench measures every event, sorts it into one of the four columns by
the rules above, and fails an event above its column's figure. It prints the
largest latency of each column (``FIGURE latency_own_last_cycles``,
``latency_partner_last_cycles``, ``latency_partner_wait_cycles`` and
``latency_short_cycles``), and fails a run that is built to reach a worst case
but misses it: bench run ``test=partner`` reaches 20, 48 and 79, run
``test=frames`` 63 and run ``test=workload`` 48.

Throughput
----------

A frame arrives every 192 cycles at full rate, and every stage of the trigger
path keeps up with one word a cycle, so back-to-back frames give one
``trg_valid`` every 192 cycles. An accepted stored event reads out as 649 words
(:doc:`interface`) in about 700 cycles while frames arrive and ``ro_ready`` is
high. The 576 frame words take about 580 cycles; the candidates need two SRAM
reads for each word, and jet reads wait behind the next frame's jet writes. An
accept of every fourth event at full rate therefore keeps up.

Units
-----

Every unit is one module in one file.

=================== ======================================================
Module              Function
=================== ======================================================
tower_input         input register, frame word count, sof, length and
                    timeout checks, local count
patch_engine        gearbox to ``ENGINE_COLUMNS`` columns a step, gamma
                    patches, regional maxima, subregion sums, own jet
                    patches, largest own jet patch
partner_tx          header word, then each subregion row as six words
partner_rx          header check, pairing, count alignment, partner jet
                    patches, wait timer
median_unit         165-entry array and the radix select
compare_unit        event configuration table, subtraction, thresholds,
                    trigger bits, trigger order, event descriptor
frame_store         ten bank interfaces, write mapping, read arbitration
result_store        jet sum and gamma candidate SRAM interfaces
event_manager       eight slots, level-1 matching, readout queue, busy
readout_sequencer   header, frame reads with a look-ahead of three, jet sums
                    and candidates with pass flags, ``ro_`` link
config_ring         ring shift register, capture and holding registers,
                    handshake into the core, pending copy, status crossing
                    back to the ring side
memory_test         March C- over the selected SRAMs, compare, failing
                    read count and record
datapath_reset      holds the datapath in reset while ``test_run`` is 1
clock_gate          ``sg13g2_slgcp_1`` wrapper
synchronizer        two-flop synchronizer wrapper
reset_synchronizer  asynchronous assert, synchronous release, scan bypass
sram_512x64         ``RM_IHPSG13_1P_512x64_c2_bm_bist`` wrapper
sram_256x32         ``RM_IHPSG13_1P_256x32_c2_bm_bist`` wrapper
=================== ======================================================

Patch engine
~~~~~~~~~~~~

The engine takes ``ENGINE_COLUMNS`` towers a step. With 24 columns, a gearbox
turns three tower words into two steps of one half row each; with 16 columns a
step is one tower word. The frame rate stays at 192 cycles either way. The
parameter was set after the first synthesis to whichever width brought the
block nearer the planned 31,000 cells: 43,505 cells at 16 columns against
46,214 at 24, so the engine runs at 16 columns. At 24 columns the twelve
bench runs pass but for the own side's latency, which is 21 cycles there, one
above the 20 of the latency table, within the 80-cycle budget.

Neither width came near the planned size, so the planned size is corrected to
about 38,000 cells, the count after the timing and area work on the other
units (38,244 at RTL freeze). The difference from the plan lies outside the
engine: the median unit's 165-entry array is 2,970 flops with their shift
multiplexers, the partner receiver queues 32 words, and the event manager
keeps 24 header records in flops. The limits' ceiling of 62,000 cells still
holds. Release 3.0, which adds the memory test with its status crossing, the
wider ring and the test unit's pipeline, has 43,411 synthesized cells, against
40,661 for release 2.0.

A row buffer keeps the previous phi row. Vertical pair sums of 13 bits form
the gamma patches, whose maxima are kept per region row with their anchor. A
column accumulator sums four rows, and its groups of four columns give the
subregion sums, which go to ``partner_tx`` and into a subregion row buffer.
Pairs of subregion rows give the 11 jet patches of each jet row. The largest
own jet patch and the largest candidate are kept for the compare unit.

Median unit
~~~~~~~~~~~

The median unit must not search the array that the next partner frame is
filling. While a search runs, the receiver passes the next frame's first
subregion row, which only fills its row buffer, and holds the later words in 34
places: the 32-word queue, its head register and the vertical sum register. A
search starts 4 cycles after a frame's last sum word is at the port when no
word waits ahead of it, and runs 37 cycles. No search runs for a frame whose
event no longer waits for it (given up, closed short, mismatched or never
paired). For a frame whose event gives it up within two cycles of its last sum
word, the search may run or not. A partner at its pace starts each
frame about 20 cycles after the last sum of the previous one, so part of the
next frame's second row waits, but the queue is empty again long before that
frame ends. One frame at the full link rate after a search that started on
time also fits: up to 34 of its words wait, and its own search starts
35 - g cycles after its last sum word, where g is the number of cycles from the
previous frame's last sum word to its header.

A sum word that finds every place taken is dropped, and its frame counts as
missing from its last sum word on, as a frame cut short does: no search runs
for it, and its event uses a median of 0 and N of 0, sets ``trg_error`` and
the partner missing flag. The frame's header has paired and aligned the counts
as any header does. The frame's later words still pass through the array as
room frees, ahead of the next frame, whose first sum word restarts the array's
row and slot, so the next frame pairs and is searched normally. A frame can
overflow only when the search before it started late because words of the
previous frame still waited, so it takes at least two frames in a row faster
than the pace. Of three frames sent with no idle link cycle, the third loses
its words 40 to 68 in the reference model's receiver queue. Bench run
``test=partner`` sends them, with the third ending in the cycle of its own
frame's ``tow_sof`` and one cycle later, and checks that the third event's
partner frame counts as missing and that the two paced frames after it pair
normally.

The search is a bit-serial radix select over 18 bits at two cycles a bit, with
a register inside the 165-input population count, so it takes 36 cycles and
one more for the result. One cycle a bit cannot close (about 9.3 ns before
OCV, against 8.07 ns). Each entry shifts its value left by one bit a step, so
the bit under test is always the top one and no 18:1 multiplexer is needed.

At step b (17 down to 0) the unit counts the entries that are still
candidates and have bit b at 0. If that count exceeds the remaining rank, bit b
of the median is 0 and entries with bit b at 1 drop out. Otherwise bit b is 1,
the count is taken from the rank, and entries with bit b at 0 drop out.

Memories
--------

============================ ================================== ================ ==============================
Instance                     Macro                              Use              Organisation
============================ ================================== ================ ==============================
``u_frame_store.bank[0..9]`` RM_IHPSG13_1P_512x64_c2_bm_bist    raw frames       slot e at 64e to 64e + 63
``u_result_store.jet``       RM_IHPSG13_1P_512x64_c2_bm_bist    jet patch sums   3 a word, 55 words at 64e
``u_result_store.gamma``     RM_IHPSG13_1P_256x32_c2_bm_bist    candidates       one a word, 32 words at 32e
============================ ================================== ================ ==============================

Each frame-store bank takes its write data from one fixed 64-bit slice of the
tower word, so the write bus has no per-bank multiplexer. Slice 0
(``tow_data[63:0]``) of word k goes to bank k mod 4 at address 64e + k / 4.
Slice 1 goes to bank 4 + k mod 3, and slice 2 to bank 7 + k mod 3, both at
address 64e + k / 3. A write always wins a bank. The readout issues each read
from a window of the next three words whose bank is free in that cycle, and
restores the order in a three-word queue, so a frame reads in about 577 cycles
while frames arrive.

The macros are reached only through ``sram_512x64`` and ``sram_256x32``, which
tie the BIST pins inactive, the bit mask to all ones and ``A_DLY`` to 1. Read
data leaves the macro 6.4 to 6.6 ns after the clock at the slow corner, so
every ``A_DOUT`` bit is captured by a flop next to the macro, with no logic
between.

A slot is taken by each new frame at its ``tow_sof`` and held until a reject,
a missing decision or the end of its readout frees it. A read-out event frees
its slot at the edge after its last word enters the output stage, and
``trg_busy`` shows a change of the free slots one edge after it. A short frame
frees its slot when it closes. When no slot is free the frame is still
triggered but not stored. ``trg_busy`` is high while the free slots are at or
below the ring's busy level.

Memory test
-----------

The memory test writes and reads every bit of the twelve SRAMs through the
same interface registers, macro pins and capture flops that the function uses,
so a production tester covers the macros and the paths beside them with two
ring shifts and a wait of about a millisecond. You start it and read its
result over the register ring; it has no port of its own. While the test runs
the datapath is held as in a core reset, so you run it outside data taking, on
both chips together.

Algorithm
~~~~~~~~~

``memory_test`` runs March C- over each selected macro in turn, in macro
number order, first with a solid and then with a checkerboard background:

========= ========= ====================== ===========
Element   Order     Operations on a word   Reads
========= ========= ====================== ===========
0         up        w0                     none
1         up        r0, w1                 0
2         up        r1, w0                 1
3         down      r0, w1                 0
4         down      r1, w0                 1
5         up        r0                     0
========= ========= ====================== ===========

Up runs from address 0 to the last word, down from the last word to 0. The
element number in the status is 4 bits, ``{background, element}``, with
background 0 for solid and 1 for checkerboard. With the solid background the
word written as 0 is all zeros. With the checkerboard background it is
``64'hAAAA_AAAA_AAAA_AAAA`` at an even address and ``64'h5555_5555_5555_5555``
at an odd one, so neighbouring bits and neighbouring words hold opposite
values. The word written as 1 is the complement. A 32-bit macro takes bits 31:0
of the same pattern.

=========== ============================ ======= =====
Macro       Instance                     Words   Bits
=========== ============================ ======= =====
0 to 9      ``u_frame_store.bank[0..9]`` 512     64
10          ``u_result_store.jet``       512     64
11          ``u_result_store.gamma``     256     32
=========== ============================ ======= =====

Each word takes 20 operations, one a cycle, with no gap between elements or
macros. A test of all twelve macros issues 11 x 512 x 20 + 256 x 20 = 117,760
operations and ends at most 8 cycles after the last one, 0.979 ms at 8.316 ns.
A test of the candidate SRAM alone takes 5,120 cycles, and of any other macro
10,240. Every word is written and read, including the words and bits that the
function never uses.

Access and compare
~~~~~~~~~~~~~~~~~~

The test drives the macros through a two-input select ahead of the D pins of
the interface registers (enable, write, address and write data) in
``frame_store`` and ``result_store``. The select, the registers' load
conditions and their clock gate enables take the test's accesses while a test
runs, and the function's otherwise. The BIST pins stay tied inactive. A read's
data is captured in the macro's capture flop as for a function read. For a
frame bank, the test's own bank select then steers the frame store's merge of
the ten capture registers in place of the readout's ``take_select``, which is
held in reset. The test takes that merge, the jet capture register or the
candidate capture register by macro number into a word register, and compares
the word with the expected one in the next register. Bits 63:32 are not
compared for macro 11. A read is failing when any compared bit differs. The
frame banks share the merge with the function so that the 640 capture bits
cross the SRAM field once, to one place.

The macros are tested one at a time with at most one access a cycle, against
3.45 writes and 0.85 reads a cycle at the peak workload, so the test draws
less SRAM power than the peak workload and the IR sign-off at that workload
bounds it. The test's registers are clocked through a ``clock_gate`` that is
open only while a test runs.

Status
~~~~~~

Every status field clears when a test starts and at a core reset, and keeps
its value when a test ends or stops.

======================= ===== ==================================================
Field                   Width Meaning
======================= ===== ==================================================
test_done               1     the last test ran to its end
test_fail               12    bit m: macro m gave at least one failing read
test_fail_count         16    failing reads of the test so far
test_record_valid       1     a failing read was recorded
test_record_macro       4     the recorded read's macro
test_record_address     9     the recorded read's address
test_record_element     4     the recorded read's element, background in bit 3
test_record_bits        64    expected XOR read word of the recorded read
======================= ===== ==================================================

The recorded read is the failing read whose number, counted from 0 in the
order of the test, equals ``test_skip``; the failing reads before it are only
counted. With fewer failing reads than ``test_skip`` + 1, ``test_record_valid``
stays 0. Each word is read five times a background, so a test has at most
10 x (11 x 512 + 256) = 58,880 failing reads and the 16-bit count never wraps.
``test_record_bits`` 63:32 are 0 for macro 11.

Control and modes
~~~~~~~~~~~~~~~~~

``test_run``, ``test_skip`` and ``test_select`` act from the core's pending
copy at the edge where a transfer commits, not at the next ``tow_sof``. Let C
be that edge.

* ``test_run`` 1, where the pending copy held 0, starts a test at edge C + 1
  with the transfer's ``test_skip`` and ``test_select``. The test covers the
  macros whose ``test_select`` bit is 1. With ``test_select`` 0 it ends at once
  with a fault-free status.
* ``test_run`` 1 in the pending copy holds the datapath from edge C + 1 until
  edge C + 1 of the transfer that clears it. While it is held, every unit of
  the datapath is in reset: tower words, partner words and decisions are
  ignored, events in flight are dropped, ``trg_valid``, ``ptx_valid`` and
  ``ro_valid`` are 0, and ``trg_busy`` is 1. The datapath stays held after the
  test ends, until you clear ``test_run``.
* ``test_run`` 0 where the pending copy held 1 stops a running test at edge
  C + 1. The status keeps what the test found, with ``test_done`` 0. Reads
  issued in the last 8 cycles before the stop may or may not be counted. The
  datapath is released at edge C + 1 and starts as after a core reset:
  ``trg_busy`` falls after edge C + 1, and the datapath accepts transfers from
  edge C + 2.
* A transfer with ``test_run`` 1 during a test leaves the test running. Its
  ``test_skip`` and ``test_select`` apply from the next start.

The configuration copies, ``memory_test`` and its status, and the SRAM
interface registers and capture flops that the test drives are on the core
reset alone, so a core reset stops a test and clears its status. The core then
asks the ring side for its holding register again, and that transfer starts a
new test if its ``test_run`` is 1. A ring reset leaves the test running and
clears the ring side's copy of the status, which the core renews.

Status crossing
~~~~~~~~~~~~~~~

The status crosses from ``clk`` to ``ring_clk`` as a held bus with a four-phase
handshake of the ring's own kind in the opposite direction. The core loads a
status holding register while both handshake levels are low and raises a
request. A two-flop ``synchronizer`` brings the request into the ring domain,
where the ring side copies the holding register through a clock gate enabled
by the synchronized request and raises an acknowledge, which another
``synchronizer`` brings back to the core. The core drops its request, the ring
side its acknowledge, and the core loads the next status. The holding register
is stable while a request is open, and the ring side's copy is at most 12
``ring_clk`` cycles old at an update edge.

At each ``ring_update`` edge the 111 status bits of the shift register (bits
110:0) load the ring side's copy, while bits 380:111 hold and the capture
register takes them. The next shift carries the status out first on
``ring_dout``. What is shifted into the status bits is ignored.

What it detects
~~~~~~~~~~~~~~~

March C- detects every stuck-at cell and bit line, every transition fault,
every address decoder fault in which an address reaches no word, another word
or several words, and the unlinked inversion, idempotent and state coupling
faults between cells of different words. The checkerboard background adds
coupling faults between neighbouring bits of one word and between
neighbouring words in the pattern's sense. Stuck-at faults on the paths from
the interface registers through the macro pins to the capture flops are found
with the cells.

It does not detect data retention faults (the test has no pause), linked or
neighbourhood pattern sensitive coupling faults, most intra-word coupling
faults beyond the two backgrounds, faults on the bit mask (tied to all ones),
on ``A_DLY`` or on the BIST pins, which stay tied, and delay faults beyond the
functional clock at which the test runs. The function's own logic ahead of the
select and behind the capture flops is left to scan.

Floorplan and power
-------------------

The outline is a 1.6:1 rectangle sized for a starting utilization of 53%,
counted as the standard-cell area after the scan swap plus the macro area,
over the core. The flow computes it from the synthesized netlist and writes it
to ``build/flow/outline.txt``; at RTL freeze it is pinned in
``flow/settings/floorplan.tcl``. With 1.21 mm2 of cells and 1.70 mm2 of SRAM,
the core needs 2.92 / 0.53 = 5.50 mm2, which at 1.6:1 gives about
2966 x 1856 um, and a die of about 3007 x 1901 um with a 20 um margin for the
supply ring.

The core stays pinned from release to release, so that the block drops into
the chip where the earlier release stood. Release 3.0's cells (1.24 mm2 after
the scan swap) fill the pinned core to 54.6% at the start, and the compact
layout's to 71.5% against the 70% it was pinned at. The floorplan check holds
a pinned core's starting utilization to at least the figure it was pinned at.

::

    north: ptx | prx | tow (194) | ro
    +-----------------------------------------------------------+
    |          logic band, about 900 um tall, in pin order      |
    | [frame 0]   gap  [jet sums]    gap  [gamma]              |  row A, MX, pins up
    | [frame 1]   gap  [frame 2]     gap  [frame 3]            |  row B, R0, pins down
    |        channel 1: bank registers and read capture         |
    | [frame 4]   gap  [frame 5]     gap  [frame 6]            |  row C, MX, pins up
    | [frame 7]   gap  [frame 8]     gap  [frame 9]            |  row D, R0, pins down
    |        south channel: bank registers                      |
    +-----------------------------------------------------------+
    west: trg, l1, clk, rst_n, scan, ring (upper half)

The twelve SRAMs form three columns of four rows in the southern part of the
core, flush with the east and west core edges, in R0 or MX only. A macro is
784.48 x 191.34 um, so three columns leave two gaps of (2966 - 3 x 784.5) / 2,
about 294 um, for the write bus, the read buses, repeaters and bank registers.
Back-to-back rows stand one cell row (3.78 um) apart, because abutted macros
break the kit's Metal2 and NWell spacing rules across their shared edge, and
facing rows share a channel of at least 80 um (a whole number of rows).
Placement lets logic take at most a fifth of a channel, so that the pins of
both rows keep its tracks. The gamma SRAM sits 1 um off the bank below it, because the Metal4 supply pins of
the two macro sizes do not line up.

The 329 north ports sit at about 8.9 um pitch on Metal2 in the link block's
order (``pinorder/north.txt``). The west ports sit at 12 um pitch on Metal3 in
the upper half of the west edge. Signals route on Metal1 to Metal5.

The grid has Metal1 rails, Metal5 stripes at 22.48 um pitch over each SRAM
that cross its Metal4 supply pins, TopMetal1 vertical and TopMetal2
horizontal straps at 75.6 um pitch, and a core ring on TopMetal1 and
TopMetal2. Supply enters only at six TopMetal2 taps a rail on the ring, three
on the east edge and three on the west, and the sign-off IR run is fed at
those taps alone. Metal5 over the logic band is left to the buses.

Power and static drop are signed off on the activity of the bench's workload
run (``test=workload``) on the final netlist, which is the peak workload: 300
back-to-back central-collision frames with their partner frames, ``ro_ready``
held high, and one event in four accepted at level 1 (plusarg
``accept_every``, default 4), averaged from the first frame to the last
trigger, which the run prints. At that rate the readout keeps up, so every
frame finds a free slot and is written to the frame store, and the readout
link is busy 82.8% of the cycles from the first frame to the last trigger
(figure ``readout_busy_pct``, run r08). Accepting one in three, one in two or
every event keeps the link busier, but slots then wait for their readout and
later frames go unstored. The frame-store writes that this saves outweigh the
extra reads, so the power is 5 to 17% lower (r08). The static drop limit of
24 mV (2%) a rail at 1.25 times peak power is 19.2 mV (1.6% of 1.2 V) at peak
power, because static drop is linear in current.

Release 2.0 draws at most 87.8 mW at this workload, 15% below the 103.30 mW
of release 1.1 (run r11), with the same function in every cycle at every
port. The cut comes from clock gating and from keeping idle registers' data
pins still; the SRAMs' writes and reads, about 35.9 mW, are set by the
function.

Spare groups of two scan flops, clocked through a gate that the first flop's
reset holds shut, and nine tied-off gates are placed before the
main placement on a 150 um grid in the logic band and at most 150 um apart
along each channel and column gap. Decap of at least 5% of the standard-cell
area is inserted before detailed routing, in every 100 um window of rows:
windows that hold logic get 6% of their cell area, spread over their rows, and
rows without logic are filled with decap rather than plain fill, for supply
capacitance and device-layer density at a leakage that the cells' library
puts at 0.79 nW a cell. Fill follows the routed design, on 20 um tiles that
each aim at the metal density of their area outside the SRAMs, so that the
steps between neighbouring windows stay small along column gaps and channels.

The memory test is placed by its connections, with no region of its own. Its
word register sits between the frame store's merge and the result SRAMs'
capture registers, and its state and the selects ahead of the interface
registers by the banks they drive. Placing the test's own 640-input select
beside the stores instead doubled the capture bus through the column gaps and
left 1,023 gcell edges short of tracks in the compact layout's first global
route, so the frame banks share the function's merge.

Compact derivative
~~~~~~~~~~~~~~~~~~

``trigger_summary_compact`` is a second layout of the same synthesized
netlist, constraints and bench, for a chip that budgets this block at
4.30 mm2. Its die must not exceed 4,300,000 um2, and every other target holds
at the bars of ``trigger_summary``. The core is pinned at 2564.16 x 1602.72 um
(5,342 sites and 424 rows, 1.6:1) in
``flow/settings/trigger_summary_compact/floorplan.tcl``, so the die is
2604.48 x 1648.08 um, 4,292,391 um2, at a starting utilization of
(1.157 + 1.701) / 4.110 = 69.5% by the count above.

Three columns would leave two gaps of 105.36 um, through which every net
between the logic and the nine banks behind the first macro row must pass on
Metal2 or Metal4. The derivative instead stands two columns against the east
core edge, with three back-to-back pairs over the full height and a gap of
100.16 um between the columns, and keeps the logic in a strip of about
895 um along the west edge, beside the west ports. Run r14 gives the track
count and the global routes behind this choice.

::

    north: ptx | prx | tow (194) | ro
    +-----------------------------------------------------+
    |                 north channel, 109 um               |
    |  logic   [gamma]        gap   [jet sums]            |  row A, MX, pins up
    |  strip,  [frame 0]      gap   [frame 1]            |  row B, R0, pins down
    |  about                channel, 112 um               |
    |  895 um  [frame 2]      gap   [frame 3]            |  row C, MX
    |  wide    [frame 4]      gap   [frame 5]            |  row D, R0
    |                       channel, 112 um               |
    |          [frame 6]      gap   [frame 7]            |  row E, MX
    |          [frame 8]      gap   [frame 9]            |  row F, R0
    |                 south channel, 110 um               |
    +-----------------------------------------------------+
    west: trg, l1, clk, rst_n, scan, ring (upper half)

The ports keep their sides, layers and order: the 329 north ports sit at
about 7.8 um pitch on Metal2, and the west ports at 12 um pitch on Metal3
from 1613.4 um down to 1097.4 um. The grid follows the same rules on the
smaller outline, with six TopMetal2 taps a rail, three on the east edge and
three on the west, at its own positions (VDD at y = 287.28, 816.48 and
1345.68 um, VSS at 325.08, 854.28 and 1383.48 um).

Clocks, resets and modes
------------------------

========== ============ ================================= ======= =============================
Clock      Port         func                              shift   Domain
========== ============ ================================= ======= =============================
clk        ``clk``      8.316 ns (120.25 MHz)             40 ns   everything but the ring side
ring_clk   ``ring_clk`` 50 ns                             40 ns   ``config_ring`` ring side
========== ============ ================================= ======= =============================

8.316 ns is the next period of a whole picosecond below 1 / 120.24 MHz. The two
clocks are asynchronous. Uncertainty is 0.25 ns for setup and 0.05 ns for hold
in both modes, with 5% OCV. Setup is signed off at slow_1p08V_125C and hold at
every corner. The modes are ``func`` (``scan_mode`` = 0, ``scan_en`` = 0) and
``shift`` (both 1).

Each domain has its own active-low reset (``rst_n``, ``ring_rst_n``), asserted
asynchronously and released through a ``reset_synchronizer``, which is bypassed
when ``scan_mode`` is 1. Let edge 0 be the first rising edge of a domain's clock
at which its reset input is high. The domain ignores its inputs at edges 0 and
1 and accepts them from edge 2 on.

* A core reset drops every event in flight, frees every slot, ends any readout
  (``ro_valid`` falls), and returns the counts to 0. After it the tower port
  ignores words until the next ``tow_sof``, and the partner port until the next
  partner header. The core asks the ring side for its holding register again,
  and triggers stay disabled until that transfer arrives.
* ``test_run`` 1 in the pending copy holds every unit of the datapath in
  reset, as described under Memory test. The configuration copies, the memory
  test and the SRAM interface registers stay on the core reset alone.
* A ring reset clears the shift register and the handshake, and loads the
  capture and holding registers with the reset values (trigger enable 0). It
  leaves the core's configuration unchanged: the core takes a transfer only if
  the ring reset, brought into the core through a ``synchronizer``, stays
  inactive until three cycles after the copy.

Scan is full: every flop is a scan flop, the SRAM interface flops included.
Nine chains, eight on ``clk`` and one on ``ring_clk``, of about equal length,
never mix clocks, and none ends on a synchronizer's first stage. Clock gates are
``sg13g2_slgcp_1``: those of the RTL behind ``clock_gate``, those that
synthesis infers for registers with an enable, and one in each spare group.
Every one has its test enable driven by ``scan_en``. The RTL has the scan ports, with ``scan_out`` driven low until the
chains are stitched after placement.

Register ring
~~~~~~~~~~~~~

The ring is a shift register of 381 bits clocked by ``ring_clk`` from
``ring_din`` to ``ring_dout``. At each rising edge of ``ring_clk`` with
``ring_update`` low it shifts one place toward bit 0, taking ``ring_din`` into
bit 380; ``ring_dout`` is bit 0. At an edge with ``ring_update`` high the
control bits (380:111) hold and the capture register takes them, and the
status bits (110:0) load the memory test's status. You shift the LSB of the
map first, 381 bits, then pulse ``ring_update`` for one ``ring_clk`` cycle, and
the next shift brings the status out on ``ring_dout``, bit 0 first.

Release 2.0's 241-bit map sits in bits 380:140 unchanged, so a whole 381-bit
image shifted into release 2.0's ring leaves the same 241 bits in its
register.

A captured image moves into the holding register when the handshake is idle,
and a request that a two-flop ``synchronizer`` brings into the core is raised.
The core copies the holding register into its pending copy at once and
acknowledges, so a request is open for well under a microsecond, against about
12 us for one ring shift. The holding register is the only data that crosses,
and it is stable while a request is open. An update that comes while a request
is open waits in the capture register and is transferred after it. Two updates
within one open request keep the newer.

Unit boundaries
---------------

The units meet at the signals below; every signal is on ``clk`` unless stated.
A pulse lasts one cycle.

Tower word stream (``tower_input`` to ``patch_engine``, ``frame_store``,
``partner_tx``, ``compare_unit``, ``event_manager``):

=================== ===== ====================================================
Signal              Width Meaning
=================== ===== ====================================================
word_valid          1     a frame word is on word_data
word_data           192   the tower word as received
word_index          8     k, 0 to 191
word_tag            4     {stored, slot} of the open frame
frame_start         1     pulse with word 0 of a new frame
frame_end           1     pulse: the open frame closes; with word 191 for a
                          complete frame, with the next frame's word 0 for an
                          early ``tow_sof``, alone for a timeout
frame_short         1     with frame_end: the frame closed before word 191
stray               1     pulse: a stray word was dropped
local_count         16    local count of the open frame, from frame_start on
=================== ===== ====================================================

``event_manager`` gives the slot for the frame that starts:
``alloc_slot[2:0]`` and ``alloc_stored`` (combinational, sampled by
``tower_input`` with frame_start).

Engine outputs (``patch_engine`` to ``partner_tx``, ``result_store``,
``compare_unit``). Each carries the word_tag of its frame:

=========================== ===== ===========================================
Signal                      Width Meaning
=========================== ===== ===========================================
pair_valid, pair_data       32    subregions 2w (bits 15:0) and 2w + 1
                                  (bits 31:16), w = 0 to 95 in order
jet_valid, jet_index,       8, 18 jet patch p and its sum, in increasing p
jet_sum, jet_tag            4
cand_valid, cand_region,    5     candidate of region r, in increasing r
cand_energy, cand_eta,      14, 6
cand_phi, cand_tag          6, 4
result_valid,               18    pulse once a complete frame's last jet patch
result_max_jet,             14    and candidate are out, with its largest jet
result_max_gamma,           4     patch and largest candidate
result_tag
=========================== ===== ===========================================

The engine restarts at every frame_start and gives no result for a frame that
closes short.

Partner path (``partner_rx`` with ``median_unit``, to ``compare_unit`` and
``partner_tx``):

=================== ===== ====================================================
Signal              Width Meaning
=================== ===== ====================================================
tx_count            16    pairing count of the frame that starts; partner_tx
                          sends it, compare_unit keeps it
presult_valid       1     pulse: the partner outcome of a complete event
presult_entry       1     configuration entry of that event
presult_median      18    median, 0 unless status is 0
presult_npatches    8     N, the enabled partner patches
presult_status      2     0 on time, 1 missing, 2 late, 3 count mismatch
presult_count       16    the event's pairing count after alignment
=================== ===== ====================================================

``compare_unit`` keeps the two-entry configuration table and exports both
entries whole (``cfg_entry0``, ``cfg_entry1``, 241 bits each) with
``frame_entry``, the entry of the open frame. The entry of a frame is taken at
its frame_start: a complete frame keeps its entry until its trigger leaves, and
the next frame takes the other one; a short frame hands its entry back.

Event descriptor (``compare_unit`` to ``event_manager``), one pulse for every
event in trigger order, in the cycle before ``trg_valid`` leaves its output
register:

=================== ===== ====================================================
Signal              Width Meaning
=================== ===== ====================================================
desc_valid          1     pulse
desc_tag            4     {stored, slot}
desc_local_count    16
desc_pair_count     16
desc_flags          8     header flags (:doc:`interface`)
desc_bits           4     trigger bits {gamma_high, gamma_low, jet_high,
                          jet_low}
desc_median         18
desc_npatches       8
desc_thresholds     64    {jet_low, jet_high, gamma_low, gamma_high}
=================== ===== ====================================================
