Konin-MRC interface
===================

Konin-MRC combines the uplink resource elements (REs) of the 16 remotes of one sector into one stream. This
manual defines what is seen at the ports of the top level (mrc_top) and of the hardened partition (mrc_part),
the configuration registers, the arithmetic, and the outcome wherever two requests can meet on one resource.
It is the reference for the testbench and the reference model.

There is one clock, clk, at 153.6 MHz (6.5104 ns), and one reset, rst_n. A cycle is the interval between two
rising edges of clk. "Edge n" counts rising edges after a named event.

Element format
--------------

Every stream element is 40 bits wide.

======== ========= =================================================================
bits     field     meaning
======== ========= =================================================================
[15:0]   I         in-phase sample, two's complement
[31:16]  Q         quadrature sample, two's complement
[33:32]  carrier   carrier index 0 to 3
[37:34]  symbol    symbol number 0 to 13 within the subframe
[38]     sos       start of symbol, set on the first element of a symbol
[39]     ref       reference symbol, set on every element of a reference symbol
======== ========= =================================================================

Bits [39:32] are the tag. Within a symbol every remote sends the REs of the enabled carriers interleaved in
carrier order, RE index ascending: RE 0 of every enabled carrier, then RE 1 of every enabled carrier, and so on.
Each enabled carrier carries exactly 12 x RB_COUNT REs per symbol, grouped in resource blocks (RBs) of 12 REs.
The first element of a symbol has sos set and belongs to the lowest enabled carrier. All remotes send the same
RE sequence, so the n-th element of every remote belongs to the same RE. Symbol numbers 14 and 15 are never
carried by REs. They mark configuration read responses in the output stream.

Top-level ports
---------------

=================== ===== ====== ===================================================================
port                dir   width  function
=================== ===== ====== ===================================================================
clk                 in    1      clock, 153.6 MHz in functional mode, 50 MHz in scan shift
rst_n               in    1      reset, active low, asserted asynchronously, released synchronously
scan_en             in    1      scan shift enable, 0 in functional mode
test_mode           in    1      scan test mode, bypasses the reset synchronizer, 0 in functional mode
scan_in             in    8      scan chain inputs
scan_out            out   8      scan chain outputs, with no specified value in functional mode
rem_data            in    640    element of remote r in [40r+39:40r]
rem_valid           in    16     element valid, one bit per remote
rem_ready           out   16     element accepted when valid and ready are both high at a rising edge
out_data            out   40     combined element or read response
out_valid           out   1      out_data valid
out_ready           in    1      the framer takes out_data when out_valid and out_ready are high
cfg_data            in    32     configuration word
cfg_valid           in    1      cfg_data valid
cfg_ready           out   1      cfg_data accepted when valid and ready are both high
=================== ===== ====== ===================================================================

Both streams follow the usual valid/ready rules. A source keeps valid and data stable until the transfer, and
valid never waits for ready. Konin-MRC holds out_valid and out_data stable while out_ready is low. With out_ready low
it holds 16 combined elements and read responses, the one on out_data included.

out_data changes only when an element or a read response is loaded into it, which sets out_valid. While out_valid
is low, out_data keeps the last one loaded. Reset clears out_valid and not out_data, so an element loaded at the
edge before reset is asserted stays on out_data with out_valid low. Before the first load after power-up out_data
has no specified value.

Remote streams
--------------

Each remote accepts at most one element every two cycles. Remotes 0, 2, 4 and so on accept in even cycles and the
odd remotes in odd cycles, where the parity is counted from the release of reset. rem_ready also falls when the
remote holds 130 elements that the combiner has not yet read, and it paces the remote so that two elements of one
lane are accepted at least four cycles apart. The lane of an element is its carrier modulo LANES. For the pacing,
the next element's carrier is taken to be the enabled carrier that follows the last accepted element's carrier in
cyclic enabled-carrier order. rem_ready does not depend on rem_valid or rem_data in the same cycle. A read frees its
place in the cycle in which it is issued, so rem_ready can be high from the next cycle.

An element of a remote that is disabled is accepted and discarded. The FFT block must send exactly the carriers
enabled in CARRIER, and a change of CARRIER must take effect in the FFT block at the same start of symbol as in the
combiner. The combiner takes the symbol number and the ref flag of every RE from the element with sos that starts
its symbol. The first RE of a symbol takes its carrier from that element, and every later RE takes the enabled
carrier that follows its predecessor's in cyclic enabled-carrier order. At the LTE rate every remote sends 0.109375
elements per cycle for each enabled carrier, and the remote streams absorb a skew of 128 elements between remotes
without rem_ready falling for any reason other than the two-cycle rule and the lane pacing, except during a hold of
the combiner's reads after a drop or a disable, and while a join waits for a remote whose element at the join's start
of symbol 0 is misplaced (see Joining the sector).

Joining the sector
------------------

A remote contributes to the combined stream only while it is joined. A remote is enabled in the REMOTE_EN
register, and joins at a start of symbol 0. Before that, its elements are accepted and discarded.

* The join of one or more enabled remotes that are not joined is armed once the combiner reads the first RE of
  symbol 7, or at once when no remote of the sector is joined (after reset, for example). A remote enabled after
  the read that armed a join joins at the next armed join, and so does a remote enabled after a join was armed at
  once.
* Once armed, each such remote discards elements up to its next element that has sos set and symbol 0. That
  element and every later one are kept.
* A remote that has passed a start of symbol 0 and keeps no element is not waited for until it delivers the start of
  symbol 4 that follows. A remote has passed a start of symbol 0 once it delivers it, whether it keeps it or not
  (before its enable, while joined, while leaving, or as an armed joiner that loses it again), and once it delivers
  a misplaced element at the RE at which its partition holds a start of symbol 0. A remote that keeps no element
  while a join is armed has also passed that join's start of symbol 0 once a joined or kept remote of any partition
  has delivered the RE 129 REs after it. The elements accepted from any two remotes differ by at most 128, the skew
  that the alignment buffers absorb, so every remote has then delivered that start of symbol 0 and the element after
  it. This covers a remote whose element there is misplaced and whose partition does not track it: an armed joiner,
  with or without joined remotes in its partition, and a remote dropped while the join is armed. The join then waits
  for the leading remotes to deliver that RE, so their rem_ready can fall until the join is read. While a join
  waits, a remote can be at most 257 elements past the start of symbol 0 that the others keep (the skew and a full
  buffer), which is less than four symbols of at least 72 REs, so such a remote has passed that start of symbol 0
  and joins at the next armed join. When no remote is joined and every enabled remote is in this state, the join is
  armed once one of them delivers its start of symbol 4, and they all keep the same start of symbol 0.
* The combiner reads REs up to the next start of symbol 0 and then waits until every armed remote that is waited
  for holds its first kept element. The start of symbol 0 is then read with all of these remotes joined.
* A remote dropped by the alignment check while a join is armed takes part in that join, since it is still within the
  skew of the sector, unless its misplaced element is that join's start of symbol 0 or follows it. Otherwise it joins
  at the next armed join.

So every joined remote contributes the same RE, whichever partition holds it, and the sector waits for a late
joiner instead of pairing different subframes. A remote that is enabled and never sends stops the sector at the
next start of symbol 0 until it is disabled. A join is only exact when the skew between remotes is less than the
REs of seven symbols, which holds for RB_COUNT of 6 and more.

A remote whose misplaced element is the start of symbol 0 of an armed join, or follows it, takes no part in that
join, and joins at the next armed join. A drop that falls at the first RE of symbol 7 lets that read arm a join only when the
RE's align_go is issued in cycle 4, counted as for a drop below, or another remote waits to join. Otherwise the
remote joins at the next armed join.

A remote that is disabled leaves the sector at once, and its weight power is taken back as after a drop. Its
buffered elements are discarded and it no longer limits reading. Counting the cycle in which the data word of the
REMOTE_EN write is accepted as cycle 0, the disable takes effect at the first RE whose align_go is issued in cycle 2
or later. That RE and every later one are read without the remote. If the remote was joined, its partition holds the
remote's bit of pcfg_misaligned high from cycle 3 until it has taken the remote's weight power back, exactly as for
a drop, so at most one more RE is read before the hold, with align_go in cycle 2 or 3. For a remote disabled in RB b,
where RB b of each carrier is the RB of that carrier's last RE read before the hold (with align_go in cycle 3 or
earlier), the REs of RB b after the RE at which the disable takes effect may still be normalized with the remote's weight power, and the first RE of RB b+1 (of RB 0 of the next
symbol, where RB b is the last) is the first RE whose combined sum and power both leave the remote out.

============================================== ====================================================================
case                                           outcome
============================================== ====================================================================
remote not joined, or armed for a join         it leaves the join and discards its elements; it has no weight power
                                               to take back, so there is no hold
disable during the hold of a drop or of        the remote joins that hold; if its partition has already started to
another disable                                take power back, the remote is taken back in a second pass, which
                                               adds about 25 cycles to the hold
several remotes in one write                   each partition takes all of its remotes back in one pass; a write may
                                               empty a partition or the whole sector. A write that empties the
                                               sector while it reads still reads the RE whose align_go is issued in
                                               cycle 2 or 3. No partition reads its elements, so it has value 0 and
                                               its own tag. It is sent where its RB was opened before the write, and
                                               not where it opens an RB or a symbol. No later RE is read until the
                                               next join
a carrier's reference remote                   as any remote; the carrier's weights keep their values, and its
                                               estimates are skipped with ESTIMATE_SKIPPED set until the reference
                                               remote joins again
enable written again before the power is       the power is still taken back and the remote joins at the next armed
taken back                                     join, but its REMOTE_MISALIGNED bit is set, because the top sees the
                                               held bit while the remote is enabled
disable in the cycle after reset ends          no remote is joined after reset, so nothing is taken back and there
                                               is no hold; the write is accepted once cfg_ready rises
============================================== ====================================================================

A disable does not set REMOTE_MISALIGNED: the top sets that bit only while the remote is enabled.

Each kept element is checked against the first element of the same RE that any joined remote of the same partition
delivered. If the sos field differs, or the symbol field of an element with sos, the remote is dropped from the
sector, its STATUS bit REMOTE_MISALIGNED is set, its weights become invalid, and it joins again at a later start of
symbol 0 as above. Note that the remote that delivers an RE first defines its tag, so a misplaced start of symbol in
the leading remote of a partition drops the other remotes of that partition instead. The REs between the misplaced
start of symbol and the rejoin are combined without the dropped remotes. As a reference remote, a dropped remote
still counts as joined in every RE that it holds ahead of its misplaced element. For the combining, the rules of a
drop below apply. After a misplaced start of symbol in the leading remote, the REs up to the end of that symbol and
those of RB 0 of the next symbol may be combined with the weights of other RBs, and the RE at which it stands may
carry sos.

Counting the cycle in which the misplaced element is accepted as cycle 0, a drop falls at the first RE whose
align_go is issued in cycle 1 or later (or, for a remote dropped when a joiner defines the RE, at the first RE read
after the join). The weights of an RB and their power are read while
the combiner reads the RB before it, and for RB 0 while it reads the last RB of the previous symbol (see Channel
estimation), so at a drop the power of the next RB may already hold the dropped remote's weight. The partition
therefore takes the dropped remote's weight power back from that RB, and while it does so the combiner issues no
read: the partition holds the remote's bit of pcfg_misaligned high until the power is taken back, and the top issues
no align_go while any bit is high. A hold lasts until the partition has taken the power back from every carrier
slot. For one remote, pcfg_misaligned is high for 27 to 48 cycles with LANES = 1 and for 51 to 72 cycles with
LANES = 2, counted from its first high cycle, which is cycle 3 of a disable and the cycle after the drop. The shortest
hold is seen when no align_go was issued in the 20 cycles before that first cycle, the longest when an RE is read
with align_go in it. With LANES = 1 a disable's bit is therefore high in cycles 3 to 29 at the shortest and 3 to 50
at the longest, and the top issues its next align_go in cycle 31 to 52 at the earliest, in cycle 52 when the RE at
which the disable takes effect is read with align_go in cycle 3, or in cycle 47 or 48 where the disabled remote was
the only joined remote of its partition. Holds of drops and disables close together add up. A second pass in the same partition adds about 25
cycles, so one partition can hold the combiner for about 121 cycles when its four remotes leave one after another,
and events in other partitions that fall just before a hold ends can extend it by about 25 cycles each, to about 420
cycles for all 16 remotes at the worst spacing.

While the reads are held, every remote keeps delivering. A remote that leads the slowest joined remote by the full
skew of 128 elements reaches 130 unread elements about 8 cycles into the hold, and its rem_ready stays low until the
combiner has read past that point again. The FFT block therefore sees rem_ready low for about the length of the hold
less 8 cycles on its leading remotes. Its elements wait under the valid/ready rules, so none is lost, and the
combiner catches up afterwards at up to one RE every four cycles. A join is not missed: an armed remote keeps its
first kept element until the join, and the join is read once the hold ends. For a remote dropped in RB b, where RB b
of each carrier is the RB of that carrier's last RE read before the hold (with align_go in cycle 4 or earlier, counted
from the misplaced element):

* every RE before that RE, and every RE of RB b after it that the remote holds ahead of its misplaced element, is
  combined with the remote's element, weight and weight power;
* the other REs of RB b leave its element out, and their power may still hold its weight power;
* the first RE of RB b+1 (of RB 0 of the next symbol, where RB b is the last RB) is the first RE whose combined sum
  and power both leave the remote out, and so is every later RE until the remote joins again and its weight is
  valid, including REs that it holds ahead of its misplaced element.

A partition keeps the starts of symbol of at most four symbols that it has not finished reading. A start of symbol
that finds them all in use drops the remote that delivers it, as a misplaced one does, which happens only with
symbols shorter than 72 REs. Elements that a remote keeps before it joins a partition with a joined remote are not
checked. If it joins ahead of every joined remote of its partition, it defines the REs that it holds beyond them, from
the start of symbol 0 and at most one later start of symbol. In a partition with no joined remote, the armed remotes
are checked against each other from their first kept element on, as joined remotes are.

A joiner holds at most 130 elements from its start of symbol 0, and no symbol starts 128 or 129 elements after
another, so a start of symbol that it holds in its last two places, beyond the skew of 128 elements, is always
misplaced. The rules above apply to it. If no joined remote of the partition has delivered that RE by the join, the
joiner defines it with sos set, and each joined remote of the partition is dropped when it delivers the RE, as after a
misplaced start of symbol in the leading remote. Each of them has its REMOTE_MISALIGNED bit set and its JOINED bit
cleared, and joins again at the next armed join, while the joiner stays joined. If a joined remote of the partition
delivered the RE before the join, the RE keeps the tag that this remote gave it, and nothing is dropped.

In a partition with no joined remote, a remote that the check rejects before the join has its REMOTE_MISALIGNED bit
set and discards its elements, like a dropped remote. It has passed the join's start of symbol 0, so the join goes on
without it, and it joins at the next armed join. This happens after a misplaced start of symbol in the leading remote
of such a partition, at an RE that a trailing remote of it delivers before the join.

Combining
---------

For every RE read, each joined remote r contributes x_r, its element, and the combiner forms::

    Y = sum over joined remotes r of x_r * conj(w_r[c, b])

where w_r[c, b] is the remote's weight for the RE's carrier c and RB b, and::

    P = sum over joined remotes r of |w_r[c, b]|^2

The output sample is Y / P scaled by OUT_SCALE, computed exactly as below. An RE is sent only when its carrier is
enabled and at least one remote had a valid weight for its carrier and RB when the weights of that RB were read and
was not dropped or disabled with effect before the RB's first RE. Other REs, for example every RE of a carrier
before its first channel estimate, are discarded and free their output entry.

Fixed-point definition, with all operations on exact integers:

=========================== =====================================================================================
step                        definition
=========================== =====================================================================================
product, per remote         re = xI*wI + xQ*wQ, im = xQ*wI - xI*wQ (29 bits signed each)
partition sum               sum of the four products of a partition (31 bits signed each), 0 for a remote not joined
total Y                     sum of the four partition sums (33 bits signed each)
power, per remote           wI*wI + wQ*wQ (24 bits unsigned), 0 for a remote whose weight is not valid or who is not joined
P                           sum over the 16 remotes (28 bits unsigned)
exponent e                  0 if P is 0, else the position of P's leading one (0 to 27)
table address a             ((P << (27 - e)) >> 19) & 255, the eight bits below the leading one
gain G                      (RECIP[a] * OUT_SCALE) >> 16 (16 bits unsigned), 0 if P is 0
z                           Y * G (49 bits signed), for I and Q separately
output                      sat16((z + h) >> e), with h = 2^(e-1) for e > 0 and 0 for e = 0, arithmetic shift
=========================== =====================================================================================

sat16 limits to -32768 and 32767. The combined element carries the tag of its RE unchanged. RECIP holds 256 entries
of 16 bits loaded by configuration. The top holds two copies of the table, one for each carrier with LANES = 1 (one
for each lane with LANES = 2), and a write of RECIP writes both. Loading RECIP[a] = min(65535, round(2^24 / (256 + a
+ 0.5))) makes the output approximately Y / P * OUT_SCALE.

Channel estimation
------------------

On every RE of a reference symbol (ref set), each joined remote's element is multiplied by the conjugate of the
reference element, which is the element of the carrier's reference remote for the same RE, and accumulated per
remote, carrier and RB::

    H_r[c, b] = sum over the 12 REs k of RB b of x_r[k] * conj(x_ref[k])

with re = xI*refI + xQ*refQ and im = xQ*refI - xI*refQ (33 bits signed each), summed to 37 bits. At the end of the RB
the weight is::

    w_r[c, b] = sat12((H + h) >> WEIGHT_SHIFT), with h = 2^(WEIGHT_SHIFT-1) for WEIGHT_SHIFT > 0, else 0

for I and Q separately, with sat12 limiting to -2048 and 2047, and written to the remote's weight store. The weights
of an RB are written when its estimate is rounded, some cycles after the RB's last RE is read, for the remotes joined
then, so a remote that leaves before that gets no weight of that RB. If the reference remote is not joined for one or
more REs of the RB, no weight of that carrier and RB is written, and the STATUS bit ESTIMATE_SKIPPED of the carrier is
set. A skipped RB 0 sets no valid bit.

Weights written during a reference symbol are used from the next symbol on. Each remote has a valid bit for each
carrier. Reset, the remote's enable, and a drop by the alignment check clear it. It becomes set at the first start
of symbol after a reference symbol in which the remote's weight of RB 0 of that carrier was written, unless the
remote left the sector after that write. While it is clear, the weight and its power are taken as 0. The valid bit
covers every RB of the carrier, so after RB_COUNT grows, a remote's RBs that no reference symbol has estimated since
its bit was set are combined with the weights that the store holds (from an earlier estimate, or unknown after
power-up) until the next reference symbol. The weights of an RB, gated by the valid bits and by whether each remote
is joined, and the sum of their powers are read while the combiner reads the RB before it, and for RB 0 while it
reads the last RB of the previous symbol. A drop after that read takes the remote's weight and its power back from
that RB before the RB starts (see Joining the sector).

Latency
-------

Latency counts rising edges, with the edge at which the latest remote's element of an RE is accepted as edge 1, up
to and including the edge that loads the combined element into out_data with out_valid high. Without backpressure
(out_ready high) it is 13 edges when the RE's lane is free and another joined remote of the latest remote's
partition delivered the RE at an earlier edge. It is 13 or 14 edges when the lane is free and no other joined remote
of that partition delivered the RE earlier, which is the case when the latest remote is alone in its partition or
delivers the RE at the same edge as another remote of it. At a join the top waits for align_ready, which is
registered at the edge that accepts a joining remote's first kept element, so the RE at the join point takes 13
edges when its latest remote is one of the joining remotes. In every other case the latency is at most 17 edges,
except for REs that queue behind a backlog left by backpressure, by a remote that left the sector, by the hold of
the combiner's reads after a drop, or by a join that waited for a remote whose element at its start of symbol 0
was misplaced (see Joining the sector).

An RE is loaded into out_data at edge 11, counting the edge that ends the cycle of its align_go as edge 1, when no
earlier element or read response is waiting in the output. This holds with out_valid low, whatever the level of
out_ready, and with out_valid and out_ready both high. An RE that finds earlier entries waiting is loaded after them.

With LANES = 2, REs in the symbol after a change of CARRIER can take longer. The partitions pace rem_ready by the
carrier order of their working copy, which takes the new CARRIER in the cycle of the align_go of the symbol's first
RE, so the elements of that symbol accepted before then are paced by the previous order.

Configuration stream
--------------------

A packet is one header word, followed by one data word for a write.

========= =============================================================================
bits      header field
========= =============================================================================
[31:28]   opcode, 1 for a write, 2 for a read, other values are discarded with BAD_PACKET set
[27:26]   tag, returned with a read response
[25:12]   reserved, written as 0
[11:0]    register address
========= =============================================================================

A write of an address that is not in the map, or to a read-only register, is discarded and sets BAD_PACKET. A read
returns one response in the output stream. cfg_ready is low from the acceptance of a read header until its response
has entered the output FIFO, so at most one read is outstanding. After the data word of a RECIP write it is also low
for at most 2 cycles while the write waits for the tables, and during reset. The write is made in the cycle after
its data word, or one cycle later when a carrier's table lookup takes a table in that cycle. A table is not looked
up in two successive cycles.

Read responses
--------------

A response is one element on out_data with tag[1:0] in bits [33:32], symbol 14 in bits [37:34] for a register in
the map or 15 for an address that is not in the map, bits [39:38] at 0, and the register value in bits [31:0] (0
for an address that is not in the map).

Registers
---------

Counting the cycle in which the data word of a write is accepted as cycle 0, settings marked "symbol" take effect at
the first start of symbol whose align_go is issued in cycle 9 or later. All parts of the design switch on that same
RE. A write of a "symbol" setting whose data word is accepted two or more cycles before the align_go at which an
earlier write of the same setting would apply replaces that write, which then never applies, and the count starts
again from the later write. Settings marked "at once" take effect within 4 cycles. A read returns the last value
written, which for a "symbol" setting may not yet apply, and bits outside the fields of the table read as 0. Reset
values are in the last column.

========= ================= ====== ======== ==================================================================== =====
address   name              access effect   contents                                                             reset
========= ================= ====== ======== ==================================================================== =====
0x000     ID                RO              0x4D524301                                                           
0x001     REMOTE_EN         RW     at once  [15:0] enable of remote r in bit r                                   0
0x002     CARRIER           RW     symbol   [3:0] enable of carrier c in bit c, [14:8] RB_COUNT (6 to 100)       0x6400
0x003     REF_REMOTE        RW     symbol   reference remote of carrier c in bits [8c+3:8c]                      0
0x004     WEIGHT_SHIFT      RW     symbol   [4:0] right shift of the channel estimate                            0
0x005     OUT_SCALE         RW     symbol   [15:0] output scale                                                  0
0x006     STATUS            RW1C            [15:0] REMOTE_MISALIGNED, [19:16] ESTIMATE_SKIPPED per carrier,      0
                                            [20] BAD_PACKET; sticky, a 1 written clears the bit
0x007     JOINED            RO              [15:0] remote r joined in bit r                                      0
0x100+a   RECIP             RW     at once  [15:0] reciprocal table entry a, 0 to 255                            
========= ================= ====== ======== ==================================================================== =====

RECIP entries have no reset value, so RECIP must be loaded before a carrier is enabled. Until then the output of an
enabled carrier is undefined. A read of RECIP returns the entry as written.

Reset
-----

rst_n low resets the whole design, which has one clock domain. While reset is asserted, and until it is released
internally, rem_ready, cfg_ready and out_valid are low, so no port accepts a transfer. The release is synchronized
by two register stages. Counting the first rising edge after rst_n rises as edge 1, cfg_ready is high from the cycle
after edge 2, so the first configuration word can be accepted at edge 3. rem_ready of the odd remotes can be high
from the cycle after edge 3 and that of the even remotes from the cycle after edge 4, so the first elements can be
accepted at edges 4 and 5. After release every register holds its reset value, the alignment buffers and the output
FIFO are empty, no remote is joined, and every weight is invalid. Memory contents are not cleared, and every RECIP
entry keeps the value last written. The exception is a RECIP write whose data word was accepted but which has not
reached the tables when reset is asserted. Its entry may keep the old value, so it must be written again. A remote
enabled after reset joins as described above.

Requests that meet
------------------

================================================== ==============================================================
case                                               outcome
================================================== ==============================================================
alignment write and read of one remote's buffer    an element is read only after it is written, and the macro never
                                                   reads and writes one word in the same cycle
weight prefetch and weight write on one macro      the prefetch goes first and the write follows in a later cycle,
                                                   so a prefetch of the word being written returns the old weight
RECIP write and a lane's table read                the lane's read goes first and the write follows, so the read
                                                   returns the old entry
RECIP read and a lane's table read                 the lane's read goes first and the configuration read follows
elements and read responses at the output          elements are sent in RE order, and a waiting response takes the
                                                   next free output entry before a new RE can, so it is never
                                                   starved and never takes an entry promised to an RE in flight
configuration change and traffic                   the change applies from one RE, a start of symbol, at every
                                                   stage; REs before it use the old setting
two writes of one setting before it applies        the last one applies
remote disable and traffic                         see Joining the sector
================================================== ==============================================================

Partition ports
---------------

The partition (mrc_part) serves four remotes. It is built with LANES = 1, the smaller of the two sizes that the
requirements accept. Its one lane takes carriers 0 and 1, and carriers 2 and 3 are not available, so the sector
carries two carriers of every remote. With LANES = 2, carrier c goes to lane c mod 2 and all four carriers are
available. The partition's outputs are registered except align_adv and align_ready, which are registered from the
same cycle's rem_valid and rem_ready. Its inputs land in registers except align_go, align_join and align_arm, which
act in the cycle in which they arrive. align_arm stays high through the cycle of the align_go that carries
align_join and falls after it.

=================== ===== ========== ================================================================================
port                dir   width      function
=================== ===== ========== ================================================================================
clk, rst_n          in    1          clock and synchronized reset from the top
scan_en, test_mode  in    1          scan controls
scan_in             in    8          scan chain segment input
scan_out            out   8          scan chain segment output
rem_data            in    160        elements of the four local remotes
rem_valid           in    4
rem_ready           out   4
align_go            in    1          read one RE from every joined local remote
align_join          in    1          with align_go: the RE read is the join point, armed remotes join on it
align_arm           in    1          a join is armed
align_commit        in    1          apply the settings on pcfg_* from the RE read with this align_go, or at
                                     once when align_go is low (the top does so while no remote is joined)
align_adv           out   1          one credit: one more RE is held by every joined local remote
align_active        out   1          at least one local remote is joined
align_pend          out   1          at least one local remote is enabled and not joined
align_past          in    1          a partition has shown align_passed since the join was armed: every local
                                     remote that is not joined and keeps no element has passed its start of
                                     symbol 0
align_ready         out   1          every enabled local remote that is not joined holds its first kept element
                                     or sits out the armed join
align_passed        out   1          a join is armed and a local remote has delivered the RE 129 REs after its
                                     start of symbol 0
align_head          out   8          tag of the next RE to be read
refo_valid          out   1          reference element of the RE read, from a local reference remote
refo_carrier        out   2
refo_data           out   32
refi_valid          in    1          broadcast reference element
refi_carrier        in    2
refi_data           in    32
psum_valid          out   LANES      partial sum of one RE, per lane
psum_tag            out   8 x LANES  tag of that RE
psum_first          out   LANES      the RE is the first of its RB
psum_commit         out   LANES      the configuration was applied from this RE
psum_i, psum_q      out   31 x LANES partial sums, two's complement
pwr_valid           out   LANES      power of the next RB of one carrier, per lane
pwr_carrier         out   2 x LANES
pwr_wvalid          out   LANES      at least one joined local remote has a valid weight
pwr_data            out   26 x LANES sum of the local remotes' weight power
pcfg_remote_en      in    4          local remote enables
pcfg_carrier_en     in    4          carrier enables
pcfg_rb_count       in    7          RB_COUNT
pcfg_ref_sel        in    12         per carrier c: bit 3c+2 the reference remote is local, bits [3c+1:3c] which one
pcfg_weight_shift   in    5          WEIGHT_SHIFT
pcfg_joined         out   4          local remote joined
pcfg_misaligned     out   4          high from a local remote's drop, or from the disable of a joined local
                                     remote, until its weight power is taken back
pcfg_skipped        out   4          one-cycle pulse when an estimate of a carrier is skipped
=================== ===== ========== ================================================================================

pcfg_carrier_en, pcfg_rb_count, pcfg_ref_sel and pcfg_weight_shift are loaded into the partition's working copy
by align_commit. pcfg_remote_en acts at once, and a remote's pcfg_joined bit falls at the third edge after its
pcfg_remote_en bit falls.

Partition timing
----------------

The top issues align_go from one register to all four partitions. If align_go is high in cycle t, the partition
shows the tag of the following RE on align_head in cycle t+1, and its credits, joined state and align_ready are
updated by cycle t+1. Successive align_go are at least two cycles apart, and at least four apart for REs of the same
lane.

For an RE whose align_go is high in cycle t, counting the edge that ends cycle t as edge 1:

======= ===================================================================================================
edge    event
======= ===================================================================================================
1 to 4  the alignment buffers sample the reads of remotes 0 to 3, one per edge, macro 0 first
2 to 5  read data registers of remotes 0 to 3, one per edge
6       the lane's product register for remote 3, and the refo register, which holds the reference element
        to the slot after remote 3 whichever remote it comes from
7       psum register of the RE's lane, and the top's reference register
8       refi register in every partition
======= ===================================================================================================

The reference element of an RE therefore reaches refi exactly 8 edges after its align_go, in every partition, so the
lane pairs it with the RE's elements by a fixed delay. refo_valid is low for an RE whose reference remote is not
joined, and for REs that are not on a reference symbol.

pwr for RB b+1 of a carrier is sent after psum of the first RE of RB b of that carrier, and at least 24 cycles
before psum of the first RE of RB b+1. After the last RB of a symbol, it gives RB 0 of the next symbol.

Credits
-------

A partition sends one credit on align_adv for each RE that every joined local remote holds, at most one per cycle,
in RE order. It counts the credits sent, so a jump in the least count of held elements, when a lagging remote is
disabled for example, is sent as one credit per cycle. While a join is armed, a partition with armed remotes sends
the credit of the next RE with sos and symbol 0 only once every armed remote holds its first kept element or has
passed that start of symbol 0. A partition with no joined remote sends no credit; it is read only at a join. The top
issues align_go when every partition with a joined remote has credit, the output FIFO has room, and the RE's lane is
free. At the join point it also waits for align_ready from every partition whose align_pend is high, and sets
align_join. It raises align_past to every partition once any partition shows align_passed, and holds it until the
join is read or the arm falls.
