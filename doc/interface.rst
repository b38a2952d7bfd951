Interface
=========

This page gives what you see at the ports and registers of ``trigger_summary``,
fully enough to verify the block from. Behaviour is described in
:doc:`specification`; the numbers and orders that a testbench needs are here.

Ports
-----

All ports are on ``clk`` unless stated. In ``func``, inputs are sampled and
outputs launched by flops at the port, with the budgets below. Every output is
0 in a cycle in which its valid is low.

============================= ===== === ====== ============================================
Port                          Width Dir Edge   Meaning
============================= ===== === ====== ============================================
``ptx_data``                  32    out north  partner frame word
``ptx_valid``                 1     out north  ptx_data holds a word
``ptx_sof``                   1     out north  the word is a header
``prx_data``                  32    in  north  partner frame word from the other chip
``prx_valid``                 1     in  north
``prx_sof``                   1     in  north
``tow_data``                  192   in  north  tower word
``tow_valid``                 1     in  north
``tow_sof``                   1     in  north  word 0 of a frame
``ro_data``                   64    out north  readout word
``ro_valid``                  1     out north
``ro_last``                   1     out north  last word of an event
``ro_ready``                  1     in  north  the receiver takes the word
``trg_valid``                 1     out west   pulse, one for each event
``trg_event``                 4     out west   low bits of the local count
``trg_jet_low``               1     out west   trigger bits
``trg_jet_high``              1     out west
``trg_gamma_low``             1     out west
``trg_gamma_high``            1     out west
``trg_error``                 1     out west   see Errors
``trg_busy``                  1     out west   level, free slots at or below the busy level,
                                                 or the datapath held for a memory test
``l1_valid``                  1     in  west   pulse, one for each decision
``l1_accept``                 1     in  west   1 accept, 0 reject
``l1_event``                  4     in  west   tag of the decided event
``ring_clk``                  1     in  west   20 MHz, asynchronous to clk
``ring_rst_n``                1     in  west   ring reset, active low
``ring_din``                  1     in  west   on ring_clk
``ring_update``               1     in  west   on ring_clk
``ring_dout``                 1     out west   on ring_clk
``scan_en``                   1     in  west   shift enable, 0 in func
``scan_mode``                 1     in  west   test mode, 0 in func
``scan_in``                   9     in  west   chain inputs
``scan_out``                  9     out west   chain outputs
``clk``                       1     in  west   120.24 MHz
``rst_n``                     1     in  west   core reset, active low
============================= ===== === ====== ============================================

The north edge holds 329 ports in the link block's order from west to east:
partner out, partner in, tower stream, readout. ``pinorder/north.txt`` gives
the exact order.

Port timing in func
~~~~~~~~~~~~~~~~~~~

================================== =========== ============ =================
Ports                              Clock       Input (max)  Output (max)
================================== =========== ============ =================
``tow_*``, ``prx_*``               clk         3.3 ns
``ptx_*``, ``ro_data``,            clk                      3.7 ns
``ro_valid``, ``ro_last``
``ro_ready``                       clk         3.7 ns
``trg_*``                          clk                      4.2 ns
``l1_*``                           clk         4.2 ns
``ring_din``, ``ring_update``,     ring_clk    20 ns        20 ns
``ring_dout``
================================== =========== ============ =================

Minimum input and output delays are 0 ns. Every input is driven by
``sg13g2_buf_4`` and every output loaded with 10 fF. In ``shift``, every port
but the clocks gets 10 ns each way on its clock.

Links
-----

Tower stream
~~~~~~~~~~~~

A word is taken at each edge with ``tow_valid`` high. ``tow_sof`` with
``tow_valid`` starts a frame. Word k of a frame holds phi row k / 3 and eta
columns 16 (k mod 3) to 16 (k mod 3) + 15, tower c of the word in bits
12c + 11 to 12c. ``tow_sof`` without ``tow_valid`` is ignored.

Partner link
~~~~~~~~~~~~

A partner frame is one header word and 96 sum words, each with ``valid`` high.
The header has ``sof`` high and carries the constant 0xA55A in bits 31:16. In
bits 15:0 it carries the pairing count that the event had at its ``tow_sof``,
before any alignment by the header paired with it. Sum word w carries
subregion 2w in bits 15:0 and subregion 2w + 1 in bits 31:16. The block sends
the header within twelve cycles after the frame's ``tow_sof``, and each sum
word as soon as its 32 towers are in, at the latest 12 cycles after the row's
last tower word, so a partner frame ends about 10 cycles after the own frame.
A frame that closes short sends only sum words whose 32 towers are in, and any
of them may be dropped once it has closed. A received header with another
constant still cuts short a frame in progress and drops a held header, and is
then ignored with its frame. A received frame that has fewer than 96 sum words when the next header
arrives is cut short; sum words beyond 96, and words before the first header
after a reset, are dropped.

A partner sends at the pace of its own tower stream, six sum words for every 12
tower words. A faster partner cannot corrupt the block. While a median search
runs, the receiver holds the next frame's words after its first subregion row
in 34 places, and a sum word that finds them all taken is dropped. Its partner
frame then counts as missing, as a frame cut short does: the event uses a
median of 0 and N of 0 and sets ``trg_error`` and the partner missing flag,
while the frame's header pairs and aligns the counts as usual. The next partner
frame pairs and is searched normally. Only a frame that follows another sent
faster than the pace can overflow. Words that wait in the queue delay their
event's median by the time they wait, so the latency figures of
:doc:`specification` hold at the partner's pace.

Readout link
~~~~~~~~~~~~

A word moves at each edge with ``ro_valid`` and ``ro_ready`` high.
``ro_data`` and ``ro_last`` hold while ``ro_valid`` is high and ``ro_ready``
low. Accepted events leave in the order of their decisions. A stored event is
649 words: two header words, 576 frame words, 55 jet words and 16 candidate
words. An event that is not stored is the two header words alone. ``ro_last``
marks the last word of each event.

Header word 0:

======= ===================================================================
Bits    Field
======= ===================================================================
63:48   local count
47:32   pairing count after alignment, for a short event the count at its
        ``tow_sof``
31:24   flags, bit 24 upward: stored, short, long, partner missing, partner
        late, count mismatch, trigger enable, queue overflow. The trigger
        enable is that of the copy the event took at its ``tow_sof``, also for
        a short event.
23:21   0
20      ``count_leader`` of the core's configuration when the word enters the
        output stage, so 1 on the leader chip (release 1.0 sends 0)
19:16   trigger bits {gamma_high, gamma_low, jet_high, jet_low}
15:8    decisions for older events retired as missing since the last header,
        saturating at 255
7:0     decisions that matched no event since the last header, saturating
======= ===================================================================

Header word 1:

======= ===================================================================
Bits    Field
======= ===================================================================
63:50   0
49:42   accepted events lost for want of readout queue space since the last
        header, saturating at 255
41:26   0
25:18   N, the enabled partner patches (0 when the partner frame was
        missing, late or mismatched)
17:0    median used for the event
======= ===================================================================

Frame words follow in the order of the tower words, three for each: word
3k + i is bits 64i + 63 to 64i of tower word k.

Jet word j (j = 0 to 54) carries jet patches 3j, 3j + 1 and 3j + 2 in bits
19:0, 39:20 and 59:40, and 0 in bits 63:60. Each field holds the raw sum in
bits 17:0, the low pass flag in bit 18 and the high pass flag in bit 19.

Candidate word g (g = 0 to 15) carries the candidates of regions 2g (bits
31:0) and 2g + 1 (bits 63:32). Each field holds the raw energy in bits 13:0,
the anchor's eta in bits 19:14 and phi in bits 25:20, the low pass flag in bit
26 and the high pass flag in bit 27, and 0 in bits 31:28.

Trigger and level-1
~~~~~~~~~~~~~~~~~~~

``trg_valid`` is a one-cycle pulse for each event, in the order of the events'
``tow_sof``; ``trg_event``, the four trigger bits and ``trg_error`` are valid
with it and 0 otherwise. A decision is a one-cycle ``l1_valid`` pulse with
``l1_accept`` and ``l1_event``. It applies to the oldest waiting event whose
tag is ``l1_event``. An event enters the waiting list at the edge that launches
its ``trg_valid``. A decision sampled at that edge or later can find it, and
one sampled earlier acts before it enters. Waiting events older than the one
that a decision applies to are retired as missing decisions, and their slots
freed. An accept puts the event into the readout queue; a reject frees its
slot.

Register ring map
-----------------

Bit 0 is shifted in first and leaves first on ``ring_dout``. An image is 381
bits, 19.05 us a shift at 20 MHz. Bits 110:0 are status: at each
``ring_update`` edge they load the memory test's status as the ring side
holds it, and the next shift carries them out, so you read the status while
you shift in the next image. What you shift into them is ignored. Bits 380:111
are control, and a ring transfer takes them to the core.

======== ==================== ========= ==========================================
Bits     Field                Reset     Meaning
======== ==================== ========= ==========================================
0        test_done            0         status: the last test ran to its end
12:1     test_fail            0         status: bit 1 + m, macro m failed
28:13    test_fail_count      0         status: failing reads
29       test_record_valid    0         status: a failing read was recorded
33:30    test_record_macro    0         status: its macro
42:34    test_record_address  0         status: its address
46:43    test_record_element  0         status: its element, background in bit 46
110:47   test_record_bits     0         status: expected XOR read, bit 47 + b for bit b
111      test_run             0         1 starts a test and holds the datapath
127:112  test_skip            0         failing reads passed over before the record
139:128  test_select          all ones  bit 128 + m: macro m is tested
140      trigger_enable       0         1 lets the trigger bits out
141      count_leader         0         1 makes this chip the count leader
144:142  busy_level           2         ``trg_busy`` when free slots <= this
151:145  partner_wait         70        W in cycles, values above 70 act as 70
165:152  gamma_high           16383     high gamma threshold
179:166  gamma_low            16383     low gamma threshold
197:180  jet_high             262143    high jet threshold
215:198  jet_low              262143    low jet threshold
380:216  mask                 all ones  bit 216 + p enables partner jet patch p
======== ==================== ========= ==========================================

The reset values of the control fields are those that a ring reset loads into
the capture and holding registers, and those that an event takes while the
core has no valid pending copy. The core's own copy of ``test_run`` is 0 after
a core reset until a transfer arrives. The status fields read 0 after a ring
reset until the ring side's copy is renewed from the core, within 12
``ring_clk`` cycles. Macro numbers, the test's timing and the meaning of each
status field are given under Memory test in :doc:`specification`.

Bits 380:140 are release 2.0's map, moved up by 140 bits. Release 2.0's ring
is 241 bits long, so a whole 381-bit image shifted into it leaves those bits
in its register.

Errors
------

``trg_error`` is set for an event that is short, follows stray words, or has a
missing, late or mismatched partner frame. When a short event gets no
``trg_valid`` because the short queue is full, ``trg_error`` and the
queue-overflow flag are set for the next event in ``tow_sof`` order that gives
a ``trg_valid``.

Where requests meet
-------------------

=============================================== =========================================================
Case                                            Outcome
=============================================== =========================================================
a tower write and a readout read on one bank    the write wins; the read is issued from the window of
                                                three in a later cycle, and the order is restored
a jet or candidate write and a readout read on  the write wins; the read waits a cycle
one result SRAM
a frame starts with all eight slots taken       the frame is triggered but not stored; its readout, if
                                                accepted, is the two header words with stored = 0
a decision whose tag matches no waiting event   counted in header word 0 bits 7:0 and dropped
a decision while the tag matches two waiting    the older takes it
events
a ninth event while eight await decisions       the oldest waiting event is retired as a missing decision
an accept while the readout queue (16) is full  the event is dropped, its slot freed, and the loss
                                                counted in the next header. The queue holds 16 accepted
                                                events besides the one being read out, which leaves it
                                                once the last word of the event before has entered the
                                                output stage (output or skid register)
a decision-counter increment at the edge where  it goes into that header or the next, never both
a header takes the counters (header word 0
bits 15:0, word 1 bits 49:42)
``ring_update`` while a request is open         the image waits in the capture register and is
                                                transferred after the open request; a second update in
                                                that time replaces it
``ring_rst_n`` during an open transfer          the core drops the transfer; its configuration is
                                                unchanged
header word 0 entering the output stage at the  bit 20 carries the earlier ``count_leader``; a word that
edge where a ring transfer commits              enters at a later edge carries the new one, and a word
                                                held in the output or skid register keeps its bit
``rst_n`` in mid-frame                          the frame and every event in flight are dropped; see
                                                :doc:`specification`
``ring_rst_n`` in mid-shift                     the shift register clears; the core keeps its copy
first edge after a core reset ends (edge 2)     a ``tow_sof`` word there starts a frame; a partner
                                                header there is taken; a decision there finds no event
first edge after a ring reset ends (edge 2)     ``ring_din`` is shifted in and ``ring_update`` is taken
a partner frame that is missing, late or        median 0, N 0, ``trg_error``, the matching header flag
mismatched
a partner sum word while the 34 places behind   the word is dropped and its frame counts as missing; the
a median search are taken                       next partner frame pairs and is searched normally
a partner header 96 cycles or less from two     it pairs with the earlier frame if that one has no
own frame starts                                partner yet, and otherwise waits for the later. A
                                                ``tow_sof`` at the header's edge counts as before it, so
                                                a header at the later frame's edge pairs with that
                                                frame. A header that arrives while another waits
                                                replaces it, at the later frame's edge too, and the held
                                                one is dropped with its frame
an early ``tow_sof`` while a complete event     the cut frame waits as a short event in a queue of
waits for its partner                           eight and triggers after it
``test_run`` set in mid-traffic                 as a core reset of the datapath in mid-frame, from edge
                                                C + 1 of its transfer: the frame and every event in flight
                                                are dropped, and the test starts
``rst_n`` during a test                         the test stops and its status clears; the core asks for the
                                                holding register again, and that transfer starts a new
                                                test if its ``test_run`` is 1
``ring_rst_n`` during a test                    the test goes on; the ring side's status copy reads 0 until
                                                the core renews it, within 12 ``ring_clk`` cycles
``test_run`` cleared during a test              the test stops at edge C + 1; the status keeps what it
                                                found with ``test_done`` 0, and the datapath is released
an image with ``test_run`` 1 during a test      the test goes on; its ``test_skip`` and ``test_select``
                                                apply from the next start
first edge after the datapath is released       a ``tow_sof`` word there starts a frame; a partner header
(edge C + 2, the first edge after ``trg_busy``  there is taken; a decision there finds no event
falls)
a test read and a function access on one macro  cannot occur: the datapath is in reset from edge C + 1, and
                                                the test's select owns the interface registers while it runs
=============================================== =========================================================
