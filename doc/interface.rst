Harrier-MPC interface
=====================

This page gives what is seen at the ports of ``harrier_top`` and of the
``harrier_tile`` partition, cycle by cycle, with every format to the bit.
The testbench and the reference model are written from it. The schedule
behind it is explained in the plan.

A cycle is one period of ``clk``. "Pin cycle" means the cycle in which a
value is at the input pins, so a value at the pins in cycle c is held by
the first register inside in cycle c+1. Bit numbers count from the least
significant bit.

Top-level ports
---------------

=============  =====  ======  =====  ================================================
Port           Dir    Width   Edge   Use
=============  =====  ======  =====  ================================================
``clk``        in     1       south  the only clock, 0.9434 ns in ``func``
``rst_n``      in     1       south  synchronous reset, active low
``in_data``    in     768     west   sector s on bits 64s+63 to 64s
``in_valid``   in     12      west   bit s qualifies sector s's beat
``in_first``   in     12      west   bit s marks beat 0 of a crossing of sector s
``out_data``   out    128     east   output beat, format below
``out_valid``  out    1       east   high for one cycle per crossing
``scan_en``    in     1       south  scan shift enable, 0 in ``func``
``scan_in``    in     26      south  scan chain inputs
``scan_out``   out    26      south  scan chain outputs
=============  =====  ======  =====  ================================================

``in_data`` and ``in_first`` of a sector are read only in cycles in which
its ``in_valid`` bit is high. A beat with ``in_valid`` low carries no hits
and no flag. There is no backpressure in either direction.

Crossing slots and the slot timer
---------------------------------

The block works in crossing slots of 26 and 27 cycles that alternate, so
that two consecutive slots take exactly 53 cycles (the bunch rate of 26.5
cycles). Slot cycle 0 is the slot's first pin cycle. In every slot each
sector sends the eight beats of one crossing in slot cycles 0 to 7, with
``in_first`` in cycle 0. Slot cycles 8 to the end of the slot form the
configuration window, which only sector 0 uses.

A "flag" of sector s is a cycle with ``in_valid[s]`` and ``in_first[s]``
both high.

The slot timer acquires the cadence from sector 0 after every reset:

1. Reset ends in the first pin cycle with ``rst_n`` high, called cycle 0
   below. The timer is armed from pin cycle 4 on; sector-0 flags before
   that are ignored.
2. The first sector-0 flag seen while armed is the reference flag.
3. If the next sector-0 flag comes 26 or 27 cycles after the reference
   flag, the timer locks. The slot that starts at this second flag takes
   the other one of 26 and 27 cycles (a measured gap of 26 gives 27), and
   the first slot starts right after it, with the length of the measured
   gap. Slots then alternate.
4. Any other gap makes the later flag the new reference flag, and a
   reference flag with no sector-0 flag in the next 27 cycles is dropped.

The crossings that begin at the reference flag and at the second flag are
not processed, and no beat leaves for them. Flags in the extra slot set no
error bit. The extra slot keeps the pin
flag of sector 0 out of every register but the timer's own, because the
spine registers of the other sectors lie too far from sector 0's pins to
be reached in the input budget. Once locked, the timer runs until the
next reset, whatever the inputs do, and every slot from the first one on
produces exactly one output beat.

Crossing acceptance and alignment errors
----------------------------------------

After lock, sector s's crossing in slot n is accepted only if sector s has a
flag in slot cycle 0 and no flag in slot cycles 1 to 7. Otherwise the
crossing is forwarded to the sector's tile as empty (no zone is busy, so it
gives no candidate) and the sector's alignment error bit is set. A flag in
slot cycles 8 and later of slot n also sets the sector's alignment error
bit, and changes nothing else for sector s.

For sector 0 such a flag also closes the configuration window of slot n
from that cycle on (see below). If sector 0's crossing in slot n is not
accepted, the whole configuration window of slot n is ignored.

The error bits are sticky and are cleared only by reset. Hit beats 0 to 7
of an accepted crossing are taken whatever they contain, even if they look
like configuration packets.

Hit bitmap and zones
--------------------

Beat b (0 to 7) of a crossing holds station b/2 (integer division) and
columns 64(b mod 2) to 64(b mod 2)+63, bit i of the sector's 64 bits being
column 64(b mod 2)+i. A set bit is a hit.

The tile has ``ZONES`` zones (3 to 6, set by the tile's parameter). Zone k
starts at column c_k = 8 * round(12k / (ZONES - 1)) and covers columns c_k
to c_k+31 of all four stations. Rounding is half away from zero (no case
of a half arises for 3 to 6 zones). Zone starts:

=====  =========================
ZONES  first columns of zones
=====  =========================
3      0, 48, 96
4      0, 32, 64, 96
5      0, 24, 48, 72, 96
6      0, 16, 40, 56, 80, 96
=====  =========================

The zone's 128 input bits are numbered i = 32 * station + (column - c_k).
A zone is busy if at least two of its four stations have a hit inside the
zone's columns, and empty otherwise.

Network
-------

Every busy zone of an accepted crossing runs through three layers with the
weight set that the crossing carries (see weight sets). A neuron's count is
the number of its input bits that equal the corresponding weight bits.

=====  =========  =======  ==================================================
Layer  inputs     neurons  output
=====  =========  =======  ==================================================
1      128 zone   64       a_j = (count_j >= T_j) XOR I_j
2      64 (a)     32       b_j = (count_j >= T_j) XOR I_j
3      32 (b)     16       raw count c_j, 0 to 32
=====  =========  =======  ==================================================

Input bit i of layer 2 is a_i and of layer 3 is b_i. T is an 8-bit unsigned
threshold and I the invert bit, so T above 128 (layer 1) or 64 (layer 2)
makes the neuron constant at I.

The class is the index j of the largest c_j, the lowest index winning a
tie. Class 0 means no muon. The quality is c at the class. A zone gives a
candidate if it is busy and its class is not 0.

The sector arbiter keeps two candidates of the sector: the one of highest
quality first, ties going to the lower zone, then the next one by the same
rule. The rank sorter takes the 24 sector candidates (two per sector) and
keeps four: highest quality first, ties going to the lower sector and then
to the sector's first candidate. A missing candidate is all zeros.

Weight memories
---------------

Three SRAMs of 64 words by 256 bits hold the weights. Word address
{set, row} (set in bit 4, row in bits 3 to 0, bit 5 zero) holds row k of
set s. Row k serves layer-1 neurons 4k to 4k+3, layer-2 neurons 2k and
2k+1 and layer-3 neuron k.

====================  ==========  ==================================================
Memory (tag value)    Bits        Content of row k
====================  ==========  ==================================================
``u_wram_a`` (0)      127:0       layer-1 weights of neuron 4k (bit i: input i)
                      255:128     layer-1 weights of neuron 4k+1
``u_wram_b`` (1)      127:0       layer-1 weights of neuron 4k+2
                      255:128     layer-1 weights of neuron 4k+3
``u_wram_c`` (2)      63:0        layer-2 weights of neuron 2k
                      127:64      layer-2 weights of neuron 2k+1
                      159:128     layer-3 weights of neuron k
                      168:160     layer-1 threshold of neuron 4k
                      177:169     layer-1 threshold of neuron 4k+1
                      186:178     layer-1 threshold of neuron 4k+2
                      195:187     layer-1 threshold of neuron 4k+3
                      204:196     layer-2 threshold of neuron 2k
                      213:205     layer-2 threshold of neuron 2k+1
                      255:214     not used, written and never read
====================  ==========  ==================================================

A threshold field is {I, T[7:0]}: bit 8 of the field is the invert bit.

Configuration packets
---------------------

Packets arrive on sector 0 in the configuration window of a slot (slot
cycles 8 to the end), after the timer has locked. The window's beats are
the sector-0 beats with ``in_valid[0]`` high; cycles with it low are
skipped. The first beat of every window is a header, and packets follow
each other back to back. The window closes at the end of the slot, at a
sector-0 flag inside it, or after an unknown tag.

Header beat (``in_data[63:0]`` of sector 0):

=======  =======================================================================
Bits     Field
=======  =======================================================================
63:60    tag: 1 row write, 2 swap arm, 3 crossing-number load, others unknown
57:56    row write: memory (0 ``u_wram_a``, 1 ``u_wram_b``, 2 ``u_wram_c``)
51:48    row write: row 0 to 15
48       swap arm: the set to select
11:0     crossing-number load: the number, 0 to 3563
=======  =======================================================================

Other bits of a header are ignored and should be sent as zero. A row write
is followed by four data beats. Data beat j carries bits 64j+63 to 64j of
the 256-bit word. The other packets have no data beats.

Packet rules:

- A row write goes to the set that is inactive when its header is decoded,
  whatever happens after. At most one row write is executed per slot.
- A row write to memory 3, a second row-write header in one window, or a
  crossing-number load above 3563 is dropped and sets the configuration
  error bit. Its length is known, so parsing goes on after it (a dropped
  row write still takes its four data beats).
- An unknown tag sets the configuration error bit, and the rest of the
  window is ignored.
- A packet that is not complete when its window closes is dropped and sets
  the configuration error bit.
- Beats before the timer's first slot, and windows of slots in which
  sector 0's crossing was not accepted, are ignored.

Effect of packets
-----------------

A packet takes effect from the next slot. Precisely, for packets completed
in the window of slot n:

- a row write is in the memory before the first read of slot n+1's round;
- a crossing-number load gives slot n+1's crossing that number;
- a swap arm is pending from slot n+1's start on; a later swap arm replaces
  the pending set.

Crossing numbers, weight sets and the swap
-----------------------------------------

The crossing number counts slots from 0 (the timer's first slot) to 3563
and wraps to 0. A load sets the number of the next slot's crossing, and
counting goes on from there. Each crossing keeps the number that it had at
its slot start until its output beat.

The active set is the one that every round reads. Reset selects set 0,
clears weights-valid and any pending swap. SRAM contents survive reset.
At the start of each slot n, before its round's first read, a pending swap
takes effect if weights-valid is clear, or if slot n's crossing number is
3447 to 3563. Taking effect selects the pending set (even if it is the
active one), sets weights-valid and clears the pending swap.

At its slot start, after any swap, crossing n samples weights-valid and
the active set and carries both to its output beat. When a swap takes
effect in slot n, crossings n-1 and n-2 have mixed sets and are marked with
the swap flag.

A crossing's candidates are all suppressed (zero) if its weights-valid copy
is clear or it has the swap flag. Its status field is filled in every case.

Output beat
-----------

Crossing n's beat leaves in pin cycle S+88, where S is slot cycle 0 of slot
n. That is 81 cycles after L = S+7, the cycle of the crossing's last input
beat, for every crossing. ``out_valid`` is high for that one cycle.
``out_data`` keeps the last beat between beats and is zero after reset.

=======  ===========================================================
Bits     Field
=======  ===========================================================
17:0     candidate 0 (best)
35:18    candidate 1
53:36    candidate 2
71:54    candidate 3
83:72    crossing number
84       weights-valid, as carried by the crossing
85       active set, as carried by the crossing
86       swap flag
87       configuration error (sticky)
99:88    alignment error of sectors 11 to 0 (sticky, bit 88 is sector 0)
127:100  zero
=======  ===========================================================

Candidate field (18 bits): bit 0 valid, bits 4:1 pT class, bits 10:5
quality, bits 14:11 sector, bits 17:15 zone. A missing or suppressed
candidate is all zeros.

The error bits of crossing n's beat include every error found in pin
cycles before slot n+1's start and none after. An error belongs to the
slot in whose cycles its cause is at the pins, including a packet cut by
the end of a window, which belongs to that window's slot.

Reset
-----

``rst_n`` is synchronous and must be held low for at least 5 cycles. Reset
clears the slot timer (unlocked, not armed), the crossing pipeline (no beat
leaves for a crossing that was in flight), weights-valid, the pending swap,
the active set (to 0), the crossing number (to 0), the error bits,
``out_valid`` and ``out_data``. SRAM contents are kept. Inputs are ignored
while ``rst_n`` is low and until the timer is armed.

Reset reaches ``out_valid`` and ``out_data`` one cycle after the pin: a beat
that is due in the first cycle with ``rst_n`` low at the pins still leaves,
and from the next cycle ``out_valid`` is low and ``out_data`` is zero.

Where requests meet
-------------------

=====================================  ===============================================
Requests                               Outcome
=====================================  ===============================================
row write against the round's reads    the write waits for a cycle with no read; reads
                                       never see a half-written row, and a write lands
                                       before the next slot's first read
row write against a swap               the write goes to the set latched at its header;
                                       if the swap selects that set in the next slot,
                                       the row is there before the set's first read
swap against crossings in flight       crossings n-1 and n-2 are flagged and suppressed;
                                       n-3 and older keep their own set and status
swap arm against swap arm              the later one replaces the pending set
crossing-number load against the step  the load wins for the next slot; crossings in
                                       flight keep their numbers
crossing-number load against a load    the later one counts
in the same window
packet against a crossing's first      the packet is dropped with the configuration
beat                                   error bit
stray sector-0 flag in the window      the window closes; a packet in progress is
                                       dropped with the configuration error bit
reset against any of these             reset wins; a pending swap, a staged row write
                                       and all crossings in flight are lost, and no
                                       packet or crossing is taken until the timer
                                       locks again
=====================================  ===============================================

A reset whose first low pin cycle is at most one cycle after a row write's
last data beat loses the row. One at least two cycles after that beat, and
no earlier than slot cycle 25 of the write's slot, keeps it. In between,
either can happen.

Tile ports
----------

``harrier_tile`` has one parameter, ``ZONES``. All ports except ``scan_en``
and ``clk`` are registered inside the tile. The top samples ``cand_data``
in spine registers and drives the inputs from spine registers, through at
most one gate: the beat gate on ``hit_data`` and ``hit_cancel`` and the
field gates on ``wt_data``.

=================  =====  =====  =================================================
Port               Dir    Width  Use
=================  =====  =====  =================================================
``clk``            in     1
``rst_n``          in     1      synchronous reset from the spine's reset register
``scan_en``        in     1      not registered
``scan_in``        in     2      scan chain inputs
``scan_out``       out    2      scan chain outputs
``hit_data``       in     64     beat data, zero outside beats
``hit_valid``      in     1      high with beats 0 to 7 of every slot
``hit_first``      in     1      high with beat 0 of every slot
``hit_cancel``     in     1      with beat 7: the crossing is not accepted
``wt_data``        in     726    one weight row, layout below; zero in fields
                                 that ``wt_en`` does not enable
``wt_row``         in     4      row index k
``wt_valid``       in     1      a row of the current round is on ``wt_data``
``wt_en``          in     3      bit l-1: the layer-l fields are meant for this tile
``cand_data``      out    28     two candidates, format below
=================  =====  =====  =================================================

``wt_data`` is {c[213:0], b[255:0], a[255:0]}, the three words of row k,
so bits 255:0 are ``u_wram_a``'s word. Tile candidate j (0 best) is
``cand_data[14j+13:14j]``: bit 0 valid, bits 4:1 class, bits 10:5 quality,
bits 13:11 zone.

Tile timing, counted from the cycle T in which ``hit_first`` is at the
tile's ports (T = S+1):

==========================  ======================
Event                       cycle at tile ports
==========================  ======================
beat b (0 to 7)             T+b
row k of the round          T+11+k
candidates of the crossing  T+83 to T+83+slot-1
==========================  ======================

The round of a slot carries layer 1 of that slot's crossing, layer 2 of
the previous one and layer 3 of the one before that. The top may leave a
round out (``wt_valid`` low) when no sector can need it, and clears the
``wt_en`` bits of a tile whose sector cannot need a layer.

The tile registers ``rst_n`` once. The tile's ``rst_n`` must be held low for
at least 5 cycles. The first ``hit_first`` that it takes after a reset is
the one in the second cycle with ``rst_n`` high at its ports. ``cand_data``
is zero from the third cycle after ``rst_n`` is first low at the tile's
ports, and stays zero until the first candidates after the reset. The tile
ignores ``wt_data``, ``wt_row`` and ``wt_en`` in cycles with ``wt_valid``
low.
