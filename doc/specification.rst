..
   ===========================================================================
   specification.rst -- LUGGER-WDP datasheet
   ===========================================================================

=====================================
LUGGER-WDP Write-Data Packer
=====================================

1 Description
=============

LUGGER-WDP is the write-data packer of one x24 LPDDR6 channel. It stages
32-byte write sectors from the memory controller, queues 22 bits of host
metadata for each sector, adds a (288,278) SEC-DED code over sector and
metadata, and sends the 288 bits as one BL24 burst of 24 beats of 12 bits on a
sub-channel of the DFI 5.1 write interface at a frequency ratio of 1:8.

The channel has two sub-channels, SC0 and SC1. Every unit except the register
port exists once per sub-channel. In efficiency mode the two sub-channels
share one command bus, so that a 64-byte pair goes out as one command with
both bursts on the same DFI edge.

The block is one flat level, ``lugger_wdp``, of about 31,300 placed cells and
eight SRAM macros in the ASAP7 kit (31,306 in the tall slot in run R60). Its
throughput is two bursts every three DFI cycles when both sub-channels have
commands waiting (pairs, or singles that alternate between the sub-channels).
That is 22.76 GB/s at 8,533 MT/s and 28.44 GB/s at 10,667 MT/s, and the
ingress accepts one sector per core cycle. The RTL is laid out for two slots
of the same area, a tall slot 1.6 times as tall as wide (release 2.0) and a
square slot (release 2.1).

2 Data formats
==============

2.1 Sector stream
-----------------

A sector transfer carries 256 data bits and an 8-bit buffer index, as the
following table shows.

=============== ======= =========================================================
Field           Bits    Meaning
=============== ======= =========================================================
``sec_index``   7       Sub-channel (0 = SC0, 1 = SC1)
``sec_index``   6:1     Row in the macro pair
``sec_index``   0       Macro of the pair
``sec_data``    255:0   Sector, byte 0 in bits 7:0
=============== ======= =========================================================

Bits 6:0 of the index are the slot (0 to 127) within the sub-channel.
Consecutive slots alternate between the two 64x256 macros of a sub-channel.

2.2 Metadata stream
-------------------

The metadata word is 30 bits wide.

=============== ======= =========================================================
Field           Bits    Meaning
=============== ======= =========================================================
poison          29      The sector is to be sent with an uncorrectable code
subchannel      28      Queue that receives the entry
tag             27:22   Tag, compared with the command's tag
metadata        21:0    Host metadata, sent in the burst
=============== ======= =========================================================

Each sub-channel has a metadata queue of 128 entries. Entries are popped in
order, one for each command half of that sub-channel.

2.3 Write command
-----------------

The command word is 32 bits wide.

=============== ======= =========================================================
Field           Bits    Meaning
=============== ======= =========================================================
pair            31      64-byte pair: the same slot in both sub-channels
subchannel      30      Sub-channel of a single command (ignored for a pair)
slot            29:23   Slot of the sector
tag             22:17   Expected metadata tag
bank            16:13   Bank address
column          12:7    Column address
auto_precharge  6       Auto-precharge
gap             5:0     Issue gap in DFI cycles
=============== ======= =========================================================

A single command has one half, for its sub-channel. A pair command has two
halves, one for each sub-channel, both with the same slot, tag, bank, column,
auto-precharge and gap. Each half pops the head of its sub-channel's metadata
queue and reads its slot.

2.4 Burst
---------

The 288-bit burst holds the sector in bits 255:0, the 22 metadata bits in bits
277:256 and the 10 check bits in bits 287:278. Beat ``b`` (0 to 23) is burst
bits ``12b+11`` to ``12b``. In DFI cycle ``k`` (0 to 2) of the burst,
``dfiN_wrdata[12p+11:12p]`` carries beat ``8k+p`` and ``dfiN_wrdata_en`` is
``8'hFF``.

2.5 SEC-DED code
----------------

The code is a Hsiao (288,278) code. Data bit ``i`` (0 to 277, bit 0 being
sector bit 0 and bit 277 metadata bit 21) has the 10-bit column ``h(i)``.
The columns are all 120 values of weight 3 in ascending numeric order,
followed by the first 158 values of weight 5 in ascending numeric order.
Check bit ``j`` is the exclusive OR of every data bit ``i`` whose column has
bit ``j`` set. The check bits themselves have the columns of weight 1.

A half whose metadata tag differs from the command's tag, or whose metadata
has the poison bit set, is sent with its check bits inverted in positions 1
and 0 (check XOR ``10'h003``). The syndrome of such a word has weight 2, so
every decoder of the code reports it as uncorrectable.

2.6 DFI command
---------------

A write command occupies phases 0 and 1 of one DFI cycle on
``dfiN_address`` (7 bits a phase, phase ``p`` in bits ``7p+6`` to ``7p``)
and ``dfiN_cs``.

=========== ================================================================
Phase       Content
=========== ================================================================
0           ``cs[0]`` = 1, address = {opcode[1:0], auto_precharge, bank[3:0]}
1           ``cs[1]`` = 1, address = {1'b0, column[5:0]}
2 to 7      ``cs`` = 0, address = 0
=========== ================================================================

The opcode is ``2'b10`` for a write on one sub-channel and ``2'b11`` for a
shared pair write in efficiency mode, which is sent on ``dfi0`` alone. In
every DFI cycle without a command, ``dfiN_address`` and ``dfiN_cs`` are 0.

3 Operation
===========

3.1 Pipeline and write latency
------------------------------

A command passes through the stages in the following table, one core cycle
each. A stage takes its inputs from registers of the stage before.

===== ==========================================================================
Stage Action
===== ==========================================================================
C0    Command input register at the west edge
C1    Sub-channel split, refusal decision, command queue write
C2    Queue head check (slot valid, metadata present), SRAM read request
C3    SRAM access, read register at the macro pins (sector, metadata, poison)
C4    Tag compare and partial check bits into the syndrome register
C5    Partial check bits combined into the packer register
C6    FIFO entry write and write pointer update
===== ==========================================================================

Each check bit of section 2.5 is formed in two steps. In C4 its data bits
are split into two halves in index order (the first half takes the extra bit
of an odd count), and each half is reduced to a partial check bit, so that no
tree has more than 63 inputs. The syndrome register holds both partial check
bits with the sector, the metadata and the tag compare. In C5 the two are
combined and the uncorrectable pattern is applied. The syndrome register
loads only when a half moves into it.

The packer of a sub-channel starts at most one command every two core cycles.
A finished burst waits in the packer register until its crossing FIFO has a
free entry. FIFO space is checked at C6.

The write latency from the registered command (C0) to its burst in the
crossing FIFO (C6) is 6 core cycles when the sector and metadata are present,
the FIFO has space and the macro is free. The controller's budget is 8. The
figure also assumes that the command finds its queue empty and its packer
free at C2. A command that arrives behind others of the same sub-channel
waits two or three core cycles for each command ahead of it, which is a queueing delay
of the controller's own traffic and not part of the bound.

A read waits at most one cycle for its macro. It waits when the macro's
write buffer holds the read's row, or when the buffer is full and a sector
for the same macro arrives in that cycle. In the next cycle it takes the
macro whatever else arrives (section 3.2). The write latency is therefore at
most 7 core cycles for every command that finds its sector and metadata
present, its queue empty and its packer free at C2 and space in its FIFO at
C6, whatever the order of the sectors. The packer is free when it started no
command in the cycle before and its read register, syndrome register and
packer register are not all three full. The budget of 8 leaves 1 cycle to
spare. A command that arrives 3 or more core cycles after the previous
command of its sub-channel, which met these conditions itself, finds its
queue and packer free. Its FIFO has space as long as the sub-channel's
commands arrive no faster than the DFI side issues them.

The bound is checked at the ports. From the edge that accepts the command
to its command phase on the DFI, a command that meets the conditions takes
at most 8 core cycles and 7 DFI cycles for the crossing (section 3.5), or
until the spacing counter of its sub-channel lets it go, if that is later.
The testbench must assert this on every such command and report the largest
latency seen under any conditions.

The arbitration bounds the read and lets ingress wait instead. A second
write-buffer entry per macro would remove most of those waits, at a cost of
4 x 262 scan flops (382 um2 at the area of ``SDFHx1``) and their multiplexers.
At 54% that is at least 700 um2 of core, about 3% of the outline, which lies
outside the 2% that the frozen outline allows. The one-entry buffer is kept,
because ingress waits only in the sector orders of section 3.2, and the
workload's random slot order gives none of them (``FIGURE ingress_waits``).

3.2 Ingress and staging
-----------------------

Every sector is taken into the skid register at the west edge, which holds
its index predecoded into one of 16 slot groups and one of 16 slots within
the group. The ``sec_index`` pins therefore drive only the decoder and the
skid register. The slot of the skid sector is looked up in the slot valid
table in that cycle, and the result is registered as the sector moves on to
the input register, from which it is written. A sector waits in the input
register while its slot still holds a sector that has not been read, or for
one cycle while its macro's buffer is full behind a waiting read (below). A
sector thus enters its macro or write buffer at the second edge after the
one that accepts it, unless it waits. Sectors are written in the order
received, so a sector that waits for its slot also holds every sector behind
it.

``sec_ready`` is registered and is computed one cycle ahead from the next
state of the slot lookup and of the macro arbitration. It is low in a cycle
only when a sector waits in the input register in that cycle and the skid
register is full behind it, or the core domain is in reset or not yet
restarted. The skid register takes the pins in every cycle in which
``sec_ready`` is high, and keeps a sector only when ``sec_valid`` is high.

Each 64x256 macro has a one-entry write buffer. In each cycle the macro is
given to one access, as the following table shows. A read is "waiting" in
the cycle after a cycle in which it was requested and not granted.

============ ============= ============ ========================================================
Read request New write     Buffer full  Macro access and buffer
============ ============= ============ ========================================================
no           no            no           none
no           no            yes          buffered write to the macro
no           yes           no           new write to the macro
no           yes           yes          buffered write to the macro, new write to the buffer
new          no            no           read
new          no            yes          read, the buffer holds
new          yes           no           read, new write to the buffer
new          yes           yes          buffered write to the macro, new write to the buffer,
                                        read waits
waiting      no            either       read, the buffer holds
waiting      yes           yes          read, the new sector waits in the input register
waiting      yes           no           read, new write to the buffer
============ ============= ============ ========================================================

A new read whose row is held in the write buffer is not given the macro: the
buffered write goes to the macro in that cycle (a new write for the same
macro then enters the buffer) and the read waits. So a read always finds its
sector in the macro. A waiting read never finds its row in the buffer,
because the buffer was emptied of it in the cycle before and no sector for a
valid slot enters staging.

In the cycle after a read waits, a full buffer cannot take a sector for its
macro, so such a sector waits one cycle in the input register and every
sector behind it waits too. That needs three sectors for one macro to enter
staging in consecutive cycles, the second of them meeting a new read of the
macro while the buffer is full. The buffer is full at a new read only if a
sector for the macro entered in the cycle before, because a buffer empties
in any cycle without a read or a new sector, and a read granted in the cycle
before is ruled out, since reads of one sub-channel are at least two cycles
apart. The third sector waits, and ``sec_ready`` falls for one cycle when
another sector follows it into the skid register. During a longer run for
one macro with reads of it every third cycle, ingress takes two sectors in
three cycles.

The buffer's data register loads every sector that leaves the input
register for its macro, whether or not the buffer keeps it, so that its
enable does not wait for the read request. Its content counts only while the
buffer is full. It therefore takes a new value in the cycles that bring a
sector for its macro, not in every cycle in which the buffer is empty.

A slot becomes valid when its sector enters the macro or the buffer, and free
at the edge that reads it. A sector for that slot may be written from the next
cycle on, because the macro holds its read data until its next read.

3.3 Metadata queue
------------------

The metadata input register is followed by a skid register. Queue entry
``e`` (0 to 127) lies in 64x28 macro ``e[0]``, row ``e[6:1]``, and its poison
bit in a flop array. A push and a pop that need the same macro in one cycle
give the macro to the pop, and the push waits one cycle in the input register.
Metadata is present for a half when the queue holds at least one written
entry. A push to a full queue waits in the input register until an entry is
popped, and ``meta_ready`` falls when the skid register fills behind it.

3.4 Command ingress and refusal
-------------------------------

The command input register (C0) is followed by a 4-entry queue for each
sub-channel. A pair command writes a half into each queue in the same cycle.
``cmd_ready`` is registered and is high only when each queue has at least two
free entries, counting the command in the input register (C0) as written,
the core is running, and no mode change is in progress.

In efficiency mode a single (non-pair) command is refused. It still passes
through its queue as a discard entry, waits at the head for its sector and
metadata like any command, pops its metadata, frees its slot, writes nothing
to the FIFO and adds one to the refused count. Its tag is not compared.

A half whose tag differs from its metadata's tag adds one to the tag mismatch
count, and a half whose metadata has the poison bit adds one to the poison
count. Both are sent with the uncorrectable code. A half with both adds one
to each count.

3.5 Crossing FIFO
-----------------

Each sub-channel has a crossing FIFO of ``FIFO_DEPTH`` entries (4 to 6) from
``core_clk`` to ``dfi_clk``. An entry holds the 288-bit burst and the command
fields pair, bank, column, auto-precharge and gap, 306 bits in all. The
storage is written in the core domain and read as held data qualified by the
synchronized write pointer. Each entry has a clock gate of its own, opened
only in the cycle that writes the entry, because an entry takes a word in one
core cycle of about twenty in the sustained workload (run R20). The gate is
instantiated, since synthesis judged the enable that the write pointer
selects too late to gate it by itself.

The pointers count through a cyclic Gray code of ``2 x FIFO_DEPTH`` codes,
taken from the middle of the 4-bit reflected Gray code: codes ``g(i) = i XOR
(i >> 1)`` for ``i`` from ``8 - FIFO_DEPTH`` to ``7 + FIFO_DEPTH``. Every
step, the wrap included, changes one bit. Each pointer crosses through a
two-stage synchronizer. The FIFO is empty when the pointers are equal, and
full when they are ``FIFO_DEPTH`` steps apart.

An entry is freed when the sequencer copies its burst into a burst register,
one DFI cycle after the command is issued. Beside the read pointer the dfi
side keeps a retire pointer, a Gray code of its own that steps once for each
burst whose last data cycle has left the pins with ``dfi_rst_n`` still high,
two DFI cycles after that data cycle. It crosses to the core through a third
synchronizer and takes no part in the full and empty flags. The entries from
the retire pointer to the write pointer are those that a dfi reset would keep
from reaching the PHY whole (section 3.8). The FIFO therefore covers only
the round trip from one write of an entry to the next write that may reuse
it, which the following table adds up. A synchronizer takes 2 to 3 cycles of
its receiving clock, depending on the phase of the two clocks.

=========================================================== ==================
Step                                                        DFI cycles
=========================================================== ==================
Write pointer through the dfi synchronizer                  2 to 3
Head register and head-valid flag loaded                    1
Issue decision registered                                   1
Burst copied, read pointer advanced                         1
Read pointer through the core synchronizer (2 to 3 core)    2.1 to 3.2
Space check and next write at C6 (1 core)                   1.1
Round trip                                                  8.2 to 10.3
=========================================================== ==================

A sub-channel sends at most one burst every three DFI cycles, so a FIFO of
depth ``D`` sustains full rate while ``3 D`` is at least the round trip. Four
entries cover 12 DFI cycles, a margin of 1.7 cycles over the slow end of the
trip, and 5 and 6 entries cover 15 and 18. With ``core_clk`` at 0.8333 ns
and ``dfi_clk`` at 0.75 ns the trip is 8.3 to 10.4 DFI cycles. The accepted
range of 4 to 6 therefore leaves the throughput unchanged. The larger depths
are kept for the case where placement adds a repeater stage to the pointer
or data paths.

``FIFO_DEPTH`` is the sizing parameter of the design. Each entry costs 306
scan flops per sub-channel, so depth 4 gives 2,448 storage flops and depth 6
gives 3,672. At the area of the kit's ``SDFHx1`` cell (0.3645 um2) the step
from 4 to 6 adds about 450 um2 of flops before the read multiplexers, half
of it in the SC1 region of section 7. The depth is set to 6. At depth 4
the first synthesis gave 27,222 cells and the first placement 28,700 placed
cells (run R1), and at depth 6 the placement has 33,582 (run R4). Depth 6 is
the value nearest the planned size of about 50,000 placed cells. The design
stays below that size with the parameter at the top of its range, so the
planned size is corrected to about 34,000 placed standard cells at
placement. The clock trees, port buffers and hold repair of all three modes
brought the routed design to 39,497 placed cells, fill and taps aside (run
R18). With a clock gate on each FIFO entry the enable multiplexers of the
storage are gone, synthesis gives 23,791 cells (4,332 um2), and the routed
design has 28,698 placed cells and 5,519 um2 of cell area (run R28), which
is the corrected size. Release 1.3 has 29,144 placed cells, the 672 spare
cells of section 7.5 apart, and 5,662 um2 of cell area with the spares
(run R32).

3.6 Write sequencer and issue
-----------------------------

The sequencer keeps the command fields of its FIFO head in a head register,
which reloads one cycle after each pop. Per sub-channel counters enforce the
interval between commands of that sub-channel, which is the larger of the
programmed burst spacing (3 DFI cycles or more) and the command's issue gap.
Each counter's ready flag is registered. The issue gap of a command is the
least interval from that command to the next command of its sub-channel, so
the interval after a command is the larger of the spacing and its own gap.

In normal mode a sub-channel issues when its head is valid and its counter is
ready. A pair command in normal mode is issued as two independent commands.

In efficiency mode the issue control issues only when both heads are valid,
both are pair halves and both counters are ready. It then sends one shared
command on ``dfi0`` (opcode ``2'b11``, fields of SC0's half), pops both FIFOs
and starts both bursts on the same DFI edge. Both counters restart from that
command. The decision reads only registered flags (the head-valid, pair and
counter-ready flags of both sequencers and its own issue registers) and
writes the issue and pop registers, so it closes in one DFI cycle. The burst copy and the pointer
update follow in the next cycle, outside the decision path.

A command issued in DFI cycle ``t`` is on the DFI pins in cycle ``t + 1``.
Its burst is copied from the FIFO head into one of two burst registers in
cycle ``t + 1``, the read pointer advances, and the three data cycles are on
the pins in cycles ``t + 1 + W`` to ``t + 3 + W``, where ``W`` is
``tphy_wrlat``. A burst register is busy from its copy to its third data
cycle. With a minimum interval of 3 cycles, two burst registers cover ``W``
from 1 to 4.

The range follows from the register timing. The output register that drives
data cycle ``t + 1 + W`` loads from the burst register during cycle ``t + W``,
which must not be earlier than the copy in cycle ``t + 1``, so ``W`` is at
least 1. The last load from the burst register is in cycle ``t + 2 + W``.
With ``N`` burst registers used in turn and one command every 3 cycles, the
same register is copied again in cycle ``t + 1 + 3N``, which must be later
than ``t + 2 + W``. That gives ``3N >= W + 2``, so ``N = ceil((W + 2) / 3)``
registers are needed in general, and ``N = 2`` covers ``W`` up to 4. With
``W = 5`` two registers would allow one burst every 3.5 cycles, 19.5 GB/s
at 8,533 MT/s and 24.4 GB/s at 10,667 MT/s.
The range of 1 to 4 is an integration constraint of the block.

The DFI outputs are registered next to the pins. In every cycle without a
data beat, ``dfiN_wrdata_en`` and ``dfiN_wrdata`` are 0.

3.7 Configuration and mode change
---------------------------------

The control and timing registers live in the cfg domain. They are copied to
the core domain by a four-phase handshake, and from the core domain to the
dfi domain by a second four-phase handshake, the apply handshake. A receiver
copies only on the rise of its synchronized request, and a sender starts no
new request until the receiver has seen the last one fall. The core's
acknowledge of a configuration copy follows its synchronized request. The
dfi side returns ``apply_seen``, its registered view of the apply request,
beside ``apply_ack``, and the core raises a request only while it sees both
low.

The values of a request (``cfg_config``, ``apply_config``) are held in
registers without reset, loaded only at the edge that raises the request.
They therefore stay unchanged through a reset of either domain until the
receiver has seen the request fall. A copy that the register port starts
carries a CONTROL or TIMING write taken at the same ``cfg_clk`` edge.

A request can fall before its acknowledge only through a reset of its
sender. The dfi side acknowledges only a request that it still sees. A
request that falls ends the apply at the step it has reached, and no values
are copied. Because a new request waits until ``apply_seen`` is low, an
acknowledge of a withdrawn request is never taken as the answer to the next.

A change of the efficiency mode bit or of a timing field is controlled from
the core side. The core drops ``cmd_ready``, lets its queues and packers
drain, and waits until both FIFOs are empty. It then raises the apply request.
The dfi side waits until both burst registers are empty and their last bursts
have retired, sets each read and retire pointer to its synchronized write
pointer, applies the new values and acknowledges.
The core applies its own copy on that acknowledge and raises ``cmd_ready``.

The core starts a change only when the copied values differ from its applied
copy. The apply request carries the values that the core holds when it is
raised, and they stay unchanged until the acknowledge falls. A copy that
arrives during the drain therefore joins the change in progress, and one
that arrives after the apply request starts another change when the first
completes.

The drain is needed in both directions. A single command still in a queue
or in C1 to C6 when efficiency mode is set could never pair, and a pair half
left in one FIFO would meet the other half of the next pair. The dfi side
waits for its burst registers so that no burst starts under one
``tphy_wrlat`` and ends under another.

3.8 Resets
----------

Each domain has its own active-low reset port. It is asserted asynchronously
and released through a reset synchronizer of two flops in its domain. Logic
behind the synchronizer resets synchronously. Every ready output and
``reg_ack`` is gated by the asynchronously asserted reset, so it falls in the
cycle the reset asserts. In test mode the synchronizers are bypassed.

No domain uses another domain's reset. Each side of the crossing learns of
the other's reset from a status flag of the other domain, which that domain's
reset clears synchronously and which crosses through a two-stage synchronizer.

``core_up`` (core domain)
    Low from a core reset until the core's first apply handshake completes.
``dfi_up`` (dfi domain)
    Low from a dfi reset until the dfi side acknowledges its first apply.

No pointer has a reset input. Every signal that moves a pointer or opens an
entry's clock gate is launched by a register of the pointer's own clock (the
packer's C6 registers, the core's follow register, and the dfi side's issue,
clear, apply and retire registers). An edge that meets the asynchronous
assertion of a reset therefore moves a pointer on every flop or on none. The
pointers follow these rules.

===================== ==============================================================
Event                 Pointer action
===================== ==============================================================
Core reset            Write pointer held, unless the core sees ``dfi_up`` low
Dfi reset             Read and retire pointers held. The read pointer is set to 0
                      while the dfi side sees ``core_up`` and ``apply_req`` low,
                      which starts the pointers at power-up
Dfi down              While the core sees ``dfi_up`` low it writes nothing to the
                      FIFO and sets its write pointer to the synchronized read
                      pointer, in a core reset as well. After a fall of ``dfi_up``
                      it first holds the write pointer for three cycles and counts
                      the entries from the synchronized retire pointer to the write
                      pointer as lost
Apply, dfi side up    The dfi side sets its read and retire pointers to the
                      synchronized write pointer
Apply, dfi side down  The dfi side waits until every synchronized write pointer
                      equals its read pointer, keeps the read pointers and sets each
                      retire pointer to its read pointer
===================== ==============================================================

While ``dfi_up`` is low the dfi side issues nothing, because its copy of the
configuration is not loaded. A core that sees ``dfi_up`` low raises the
apply request only once its write pointers have followed the read pointers
for two cycles, and withdraws a request raised before it saw ``dfi_up``
fall. After a dfi reset the read pointers change only at an apply, and the
core follows only their final value. A write pointer that the dfi side sees
equal to its read pointer has therefore settled, and the apply takes no
pointer that is still moving.

A core reset alone clears staging, queues, packers, counters and the core's
applied configuration, and marks the core's copy of the registers not
loaded. It holds the status snapshot, the values of the last apply request
and the acknowledges of the register port's handshakes, so STATUS and the
counters read the last snapshot from before the reset until the first
refresh after it. The dfi side goes on issuing the complete entries in its
FIFOs until the restart. While the core is not loaded the register port
sends the current register values to it in turn, and the core copies each
send, in reset as well. The first copy that the core takes out of reset
loads it, and that copy carries every CONTROL or TIMING write taken up to
the start of its send, which is at most 4 ``core_clk`` cycles before the
copy. The core then runs the apply handshake, which discards the entries
that the dfi side has not issued (an unpaired efficiency-mode half among
them). ``cmd_ready``, ``sec_ready`` and ``meta_ready`` rise after that
handshake.

A dfi reset alone stops the DFI outputs, clears the head registers, burst
registers and dfi copies of the configuration. The core side sees ``dfi_up``
fall, drops its ready outputs, discards the FIFO contents by moving its write
pointer back, and marks every command half already in its queues and packers
as a discard entry, which passes through like a refused command without
writing the FIFO. Each entry from the retire pointer to the write pointer and
each marked half adds one to the lost count. Those entries are the ones not
issued and the bursts whose last data cycle had not ended when
``dfi_rst_n`` fell, which the reset cuts off. The core then runs the apply handshake with its own copy of
the configuration, and raises its ready outputs once ``dfi_up`` is seen high.
Marking both sub-channels' halves keeps the pairs of efficiency mode aligned.
A refused half that is also marked counts as lost and not as refused.

A cfg reset alone returns the registers to their defaults and leaves the core
and dfi copies unchanged. The register port sends the configuration to the
core whenever the core reports that its copy is not loaded, which is the case
after every core reset. A copy that the register port started before a cfg
reset completes with the values it carries, and one that starts after it
carries the defaults. After a cfg reset alone the registers read as their
defaults while the block runs with the values applied before it, until
software writes CONTROL and TIMING again. STATUS bit 1 shows the applied
efficiency mode.

At power-up all three resets must be asserted together. The minimum lengths
are 8 cycles of ``core_clk`` for ``core_rst_n``, 8 cycles of ``dfi_clk`` for
``dfi_rst_n`` and 4 cycles of ``cfg_clk`` for ``cfg_rst_n``.

The lengths follow from what each reset must clear. A reset held for ``L``
cycles keeps the logic behind its synchronizer in reset for at least
``L + 1`` edges, because the release takes one to two more cycles through the
two flops. A synchronizer in the receiving domain takes up to 3 of its cycles,
and the receiver acts on the edge after. The following table lists the
requirements. Times count from a common assertion.

=============== ==================================================== ============ ==========
Reset           Requirement                                          Needed       Available
=============== ==================================================== ============ ==========
``core_rst_n``  Own logic cleared                                    1 edge       9 edges
``dfi_rst_n``   Own logic cleared                                    1 edge       9 edges
``dfi_rst_n``   At power-up, ``core_up`` and ``apply_req`` fall      6 edges      9 edges
                (1 core cycle), cross (3 dfi cycles), the clear is
                registered and the read pointer cleared on the next
                edge
``cfg_rst_n``   Own logic cleared                                    1 edge       5 edges
``cfg_rst_n``   Pending copy or snapshot, the core's acknowledge     about 24 ns  25 ns
                falls and crosses back before a new request
=============== ==================================================== ============ ==========

The apply handshake needs no length of ``core_rst_n``, since the core raises
no request until it sees ``apply_ack`` and ``apply_seen`` low, and the
pointers need none of ``dfi_rst_n`` beyond power-up, since the apply waits
until the write pointers have followed the read pointers. The flags of the other domain need no length of their own. ``core_up`` and
``dfi_up`` stay low from the reset until an apply handshake has completed,
which takes longer than the 3 cycles that the other domain's synchronizer
needs to see them low. The synchronizers themselves have no reset and hold
valid values once their clock has run for two cycles, which every reset of
the minimum length gives.

4 Registers
===========

The register port has an 8-bit byte address and 32-bit data. A request is
held until acknowledged. ``reg_ack`` is high for one cycle, one cycle after
the request is first seen, and read data is valid in that cycle. Reads of
unused addresses return 0, and writes to them or to read-only registers are
acknowledged and ignored. The registers are listed in the following table.

======= =================== ==== ========== ==================================================
Address Name                Type Reset      Fields
======= =================== ==== ========== ==================================================
0x00    CONTROL             RW   0x00000000 [0] efficiency mode
0x04    TIMING              RW   0x00000203 [4:0] burst spacing (3 to 31), [10:8] tphy_wrlat (1 to 4)
0x08    STATUS              RO   --         [0] update in progress, [1] efficiency mode applied in the core, [2] core running
0x0C    TAG_MISMATCH_COUNT  RO   0          [15:0] halves written with a tag mismatch, saturating
0x10    POISON_COUNT        RO   0          [15:0] poisoned halves written, saturating
0x14    REFUSED_COUNT       RO   0          [15:0] single commands refused in efficiency mode, saturating
0x18    LOST_COUNT          RO   0          [15:0] halves discarded by a dfi reset, saturating
======= =================== ==== ========== ==================================================

A burst spacing written below 3 is stored as 3. A ``tphy_wrlat`` written as
0 is stored as 1, and one above 4 is stored as 4. The counters are cleared
by a core reset and saturate at 0xFFFF. A counter adds the halves counted in
one cycle to its count and limits the sum to 0xFFFF. Once at 0xFFFF it holds
that value until the next core reset, so a count past 65,535 reads as 0xFFFF
and not as a small number. The status registers are a snapshot that the
register port refreshes from the core domain by a four-phase handshake of
6 cfg cycles a round, so a read returns values at most 9 cfg cycles old. The
interface document gives the bit-level behaviour of every register.


5 Clocks and test modes
=======================

The block has four mutually asynchronous clocks, listed in the following
table. The clock names in the constraints are the port names.

=============== ============================ ============ =====================================
Clock           Source and pin               Period       Domain
=============== ============================ ============ =====================================
``core_clk``    SoC fabric PLL, southwest    1.000 ns or  Ingress, queues, packers, FIFO write
                                             0.8333 ns
``dfi_clk``     PHY PLL, east edge centre    0.9375 ns or FIFO read, sequencers, DFI outputs
                                             0.75 ns
``cfg_clk``     Always-on clock, south edge  5.000 ns     Register port
``shift_clk``   Test controller, southwest   10.000 ns    Scan shift, cfg domain in capture
=============== ============================ ============ =====================================

The block comes in three speed grades. Two differ in the ``core_clk``
period alone: 1,000 MHz, and 1,200 MHz for the faster fabric bin of the
SoC, both with ``dfi_clk`` at 0.9375 ns (8,533 MT/s). The third serves a
10,667 MT/s PHY, whose PLL gives ``dfi_clk`` at 0.75 ns (1,333.3 MHz) at the
same ratio of 1:8, with ``core_clk`` at 1,200 MHz, and is offered in the
tall slot only. Each slot has one layout for all of its grades, built at
its fastest periods: the tall slot at 0.8333 and 0.75 ns, the square slot
at 0.8333 and 0.9375 ns. The constraints take the periods of the grade
(``CORE_PERIOD_PS``, 1000.0 or 833.3, and ``DFI_PERIOD_PS``, 937.5 or
750.0). The following table gives what the grade changes.

================================== ================== ================== ==================
Item                               1,000 MHz          1,200 MHz          10,667 MT/s
================================== ================== ================== ==================
``core_clk`` period                1.000 ns           0.8333 ns          0.8333 ns
``dfi_clk`` period                 0.9375 ns          0.9375 ns          0.75 ns
Slots                              tall and square    tall and square    tall
West stream budgets, in and out    450 ps             450 ps             450 ps
Cycle left to the block, before    520 ps             353 ps             353 ps
derate (less 30 ps uncertainty)
DFI output arrival from the pin,   527.5 ps           527.5 ps           340 ps
derated (section 6)
Crossing bound, core and dfi       0.9375 ns          0.8333 ns          0.75 ns
Crossing and reset bound, core     1.000 ns           0.8333 ns          0.8333 ns
``dfi_rst_n`` and ``test_occ_dfi`` 0.9375 ns          0.9375 ns          0.75 ns
bound
Port register window (5%),         46.9 ps            46.9 ps            37.5 ps
``dfi_clk``
Macro power for static IR drop     6.0 and 1.5 mW     7.2 and 1.8 mW     7.5 and 1.875 mW
Write latency, command to FIFO     6 or 7 of 8 cycles 6 or 7 of 8 cycles 6 or 7 of 8 cycles
Write throughput                   22.7 GB/s          22.7 GB/s          28.4 GB/s
================================== ================== ================== ==================

The scheduler's side of the west budgets does not shrink with the period,
so at 1,200 MHz the block keeps the rest of the shorter cycle. Crossing
bounds are one period of the faster clock of the pair, which is
``core_clk`` at 1,200 MHz with the 8,533 MT/s ``dfi_clk`` and ``dfi_clk``
at 10,667 MT/s. Every bound of one ``dfi_clk`` period follows
``DFI_PERIOD_PS``. The write latency in core cycles is the same at every
grade, and the DFI rate sets the throughput. At 10,667 MT/s the DFI side
drains 0.889 sectors a ns, so ``core_clk`` runs at 1,200 MHz, where ingress
takes 1.2 sectors a ns. At 1,000 MHz the margin would be only 12%.

Each fast domain has an on-chip clock controller with two legs joined by an
OR gate. The shift leg is a clock gate on ``shift_clk`` enabled by
``test_mode`` AND ``scan_en`` directly. The PLL leg is a clock gate on the
PLL clock, enabled while ``test_mode`` synchronized to the PLL clock is low,
and in test mode for exactly two pulses (launch and capture) counted from the
fall of ``scan_en`` synchronized to the PLL clock, when the controller's enable
(``test_occ_core`` or ``test_occ_dfi``) is set. ``scan_en`` and ``test_mode``
change only while ``shift_clk`` is low, in the order given in section 3.4 of
the LUGGER-WDP Interface. The cfg domain has a clock mux that selects
``shift_clk`` while ``test_mode`` is high.

The shift leg's latch holds its enable while ``shift_clk`` is high, so the leg
needs no synchronizer and works whether ``shift_clk`` runs or is stopped
outside shift. Because the two legs are never open together, the OR gate
passes whole pulses of one clock at a time. Every pulse at a controller's
output must be at least 45% of its source clock's period, and a capture gives
exactly two full-rate pulses. The controllers' own flops are not scanned.

The controllers' nine flops have no reset, so they power up in any state.
The power-up bound counts rising edges of the PLL clock at the controller's
own flops. Edge 1 is the first edge at which the first stage of each of the
three synchronizers (``test_mode``, ``scan_en`` and the capture enable)
samples its pin settled at its D input. From edge 6 on, ``clk_out`` is a
function of the pins alone: every start state gives the same pulses. Each
leg's latch changes only while its clock is low, so from any start state a
leg passes whole pulses of its own clock. ``pll_clk`` and ``shift_clk`` must
start low, because a clock that starts high passes the latch's power-up
value until its first fall. The following table gives, with the pins held
from power-up and the capture enable set, the first edge from which the PLL
leg is the same for every start state, and what it may pass before.

============ ============ ==================== ============================
Start mode   Same from    Then                 Before, by start state
============ ============ ==================== ============================
``func``     edge 3       every pulse          edges 1 and 2, each or not
``shift``    edge 4       no pulse             up to 3 pulses, edges 1 to 3
``capture``  edge 6       no pulse             up to 4 pulses, edges 1 to 5
============ ============ ==================== ============================

Once settled, a capture counts its edges from the fall of ``scan_en``. A
controller whose capture enable is set passes exactly two full-rate pulses,
at the fourth and fifth PLL edges after the fall, or at the fifth and sixth
when the fall meets the sampling edge of the ``scan_en`` synchronizer or
reaches it after that edge through the repeaters described below. The
bound is counted in cycles of the PLL clock and holds at every period.
A controller whose capture enable is clear passes no pulse.

In capture the pulses at edges 4 and 5 can be a launch and capture pair
started by the power-up state, so a capture must not be counted before
edge 6. The bound is counted at the synchronizers because the test pins
reach them through repeater cells. On the release 2.1 layouts (run R52) the
longest such path is ``scan_en`` to the dfi controller of the square slot,
0.897 ns at SS, and the PLL clock reaches that synchronizer 0.193 ns after
the block's pin. An edge at the pin less than about 0.72 ns after the pins
settle may therefore miss them, and at most one edge can, at every PLL
period of the block. Counted at the block's pins, ``clk_out`` follows the
test pins from the 7th PLL edge after they settle. The clock controller
testbench checks the bound, and the formal proof of section 13 proves it
for every start state.

The count at the pins holds while the longest path from each test pin to
its first stage is shorter than one period of the PLL clock, so that at most
one edge can meet the pin unsettled. ``make test-pin-paths`` times every
such path on the final layout, from the pin to the first stage's data pin
at SS with the 5% derate, against one period of that stage's clock at the
slot's fastest grade, and fails a longer path. In the tall slot the dfi
controller's paths are therefore held to 0.75 ns. On the tall slot's layout
of run R57 the longest, ``scan_en`` to the dfi controller, took 595.4 ps
(567.0 ps without derate), 154.6 ps inside the period, and ``test_mode``
and ``test_occ_dfi`` reached that controller in 216.1 and 140.4 ps. On the
release layout (run R60) the ``scan_en`` path takes 546.8 ps, 203.2 ps
inside the period, ``test_mode`` and ``test_occ_dfi`` take 197.2 and
133.3 ps, and the paths to the core controller take at most 38.2 ps.

The three timing modes are set by case analysis on ``test_mode`` and
``scan_en`` and on the enable pins of the controllers' clock gates, as the
following table shows. Each case setting in the constraints carries its
reason.

============ ========== ========= ==================================================
Mode         test_mode  scan_en   Clocks on the flops
============ ========== ========= ==================================================
``func``     0          0         core_clk, dfi_clk, cfg_clk
``shift``    1          1         shift_clk on every scan flop
``capture``  1          0         core_clk and dfi_clk pulses, shift_clk on the cfg domain
============ ========== ========= ==================================================

In shift the core and dfi trees carry one clock from different roots, so
cross-domain paths and chain hand-offs are timed as paths of one clock and
hold binds at FF. Hold is repaired in all three modes at SS and FF.

6 Ports and budgets
===================

The ports are grouped by interface and edge in the following table. The
interface document lists each port with its width, direction and timing.
Budgets count from the mean clock arrival at the port registers, except on
the DFI, where the PHY samples on its own PLL clock and the budget counts
from the ``dfi_clk`` pin.

================== ====================== =========== ==============================================
Group              Edge                   Clock       Budget (external delay)
================== ====================== =========== ==============================================
``sec_``           West                   core_clk    450 ps in and out
``meta_``          West                   core_clk    450 ps in and out
``cmd_``           West                   core_clk    450 ps in and out
``dfi0_``          East, north half       dfi_clk     380 ps out, from the pin
``dfi1_``          East, south half       dfi_clk     380 ps out, from the pin
``reg_``           South                  cfg_clk     2.0 ns in and out
``scan_``          South                  shift_clk   4.0 ns in and out, shift mode only
clocks and resets  As below                           none
================== ====================== =========== ==============================================

``core_clk``, ``shift_clk`` and ``core_rst_n`` enter at the southwest corner,
``dfi_clk`` and ``dfi_rst_n`` at the east edge and ``cfg_clk`` and
``cfg_rst_n`` at the south edge with the test controls.

Every output comes from a register next to its pin. The west inputs leave
1000 - 450 - 30 = 520 ps inside the block before derate and setup. The
``sec_index`` pins feed only the slot group decoder in front of the skid
register (section 3.2), so the slot valid lookup lies between registers.

The DFI output path is ``dfi_clk`` insertion plus clock-to-output plus the
output wire. It must fit in 937.5 - 380 - 30 = 527.5 ps less 5% derate, which
is 501 ps. With the dfi tree at about 250 ps, clock-to-output and the wire
have about 250 ps, so the DFI output registers stand in one column along
their pins.

The 380 ps is the PHY's capture setup and its own clock insertion, delays of
the same process that do not shrink with its period, so it stays 380 ps at
10,667 MT/s. The derated arrival from the pin must then be at most
750 - 380 - 30 = 340 ps. The layout of release 2.3 gave 421.9 ps at the
first clock tree at 0.75 ns (run R56), 81.9 ps over, so the tall slot builds
the DFI outputs as section 7.8 and its dfi tree as section 8.6 describe.

The register and scan ports have wide margins (5.0 - 2.0 - 0.03 = 2.97 ns
and 10.0 - 4.0 - 0.03 = 5.97 ns).

7 Floorplan
===========

Sections 7.1 to 7.6 give the floorplan of the tall slot, and section 7.7
that of the square slot, which differs in the outline, the macro places, the
pin segments and the spare sites. Section 7.8 gives the DFI output columns
and the dfi reset line that the tall slot adds for the 10,667 MT/s grade.

7.1 Outline
-----------

The outline is a rectangle 1.6 times as tall as wide at 54% starting
utilization, counted as standard cells, taps and macros over the core area.
With a standard-cell area ``S`` and a macro area ``M``, the core area and
sides are as follows::

    A      = (S + M) / 0.54
    width  = sqrt(A / 1.6)
    height = 1.6 x width

The macros take 6,576 um2, four 64x256 macros of 33.25 x 46.8 um and four
64x28 macros of 14.63 x 6.0 um. A first estimate of 6,000 um2 of standard
cells gives a core of about 23,300 um2, or 121 x 194 um. The floorplan
recomputes the outline from the synthesized standard-cell area. At depth 6
(run R4) synthesis gave 5,104 um2, the swap to scan flops adds 693 um2 and
the taps about 146 um2, which gives a core of 23,180 um2, or 120.37 x
192.78 um, in a die of 124.69 x 197.10 um. That outline was frozen with the
RTL, and the limits hold the die within 2% of it (24,080 to 25,070 um2).
The write-buffer change of run R9 grew synthesis to 5,128 um2, which gives a
core of 23,225 um2, or 120.47 x 192.78 um, in a die of 124.79 x 197.10 um
(24,597 um2, 0.1% over the frozen one). The utilization at the floorplan was
53.8%, and the routed design filled 57.1% of the core (run R18). The
outline stays frozen when the area falls, so that the macros and pins keep
their places. With the clock-gated FIFO entries of run R21 the same core
holds 50.5% at the floorplan, and the routed design fills 52.5% (run R28).
The spare cells of release 1.3 are placed after the floorplan's utilization
is taken and count apart.

7.2 Macro columns
-----------------

A single column of the four 64x256 macros would need 4 x 46.8 = 187.2 um
plus halos, about 191 um. At 1.6:1 and 54% a core that tall needs
191^2 / 1.6 x 0.54 - 6,576 = 5,730 um2 of standard cells or more. The scan
netlist is expected at 4,500 to 5,600 um2, a core height of 181 to 190 um, so
the macros stand in two staggered columns of two, one pair per sub-channel.

The following table lists the regions from east to west.

==================== ===================================================================
Region               Contents
==================== ===================================================================
dfi strip            Burst registers, sequencers, issue control at mid-height, DFI output
                     registers along the pins, the whole dfi clock tree
SC0 column (north)   SC0's 64x256 pair against the strip, pins facing west
SC0 region (north)   SC0's write buffers, read registers, ECC encoder, packer register
                     and FIFO storage, west of SC0's column
SC1 region (south)   SC1's write buffers, read registers, ECC encoder, packer register
                     and FIFO storage, below SC0's column
SC1 column (south)   SC1's 64x256 pair against the west core edge, mirrored, pins facing east
West strip           Input registers, command ingress, slot valid table, metadata queue
                     write side
South edge           Register port near the ``cfg_clk`` pin
==================== ===================================================================

The 64x28 pairs sit beside their packers. Every read register sits at its
macro pins and both FIFOs lie within one macro width of the dfi strip. SC0's
bursts cross its macros on M6 to the strip, and SC1's write data crosses its
own macros on M6 to their pins.

7.3 Strip and region widths
---------------------------

The dfi strip is at least 16 um wide. The dfi domain holds about 1,600 flops
(two burst registers of 288 bits, a head register and the 168 output bits
per sub-channel), about 600 um2 at the ``SDFHx1`` area, and about 900 um2 with
the beat multiplexers and clock buffers. Over a core height of 185 um that is
8 um at 60% density. The strip is kept at twice that, so the DFI output
registers can stand in one column along the pins, the dfi tree stays inside
the strip and the row segments between the macro halo and the edge are wide
enough for tap cells.

The strip is a placement region whose members are the dfi registers, their
clock gates and the inverters and buffers between each DFI output register
and its pin. The placer keeps every cell that is not a member out of the
region, so a cell left out stands west of the strip, which in the north
half lies behind SC0's macros. Until run R17 the inverter behind each DFI
output flop (the scan flop has only QN) and the port buffer were left out,
and the 168 ``dfi0_`` port nets ran 9.8 mm in all, 58 um each, around the
macro column and back. As members they run 0.41 mm.

The SC1 region is as wide as SC0's column above it, 33.25 um plus halos,
about 33 um, and about 93 um tall. It holds about 2,340 flops at depth 4
(write buffers, read registers, packer register and 1,224 FIFO flops) and an
encoder of about 1,140 two-input XOR gates, some 1,150 um2, or about 37% of
the region. Depth 6 adds 612 flops and raises this to about 46%, and the
syndrome register of section 3.1 adds 321 flops (117 um2) and about 4% more.
The region's
density was read at the first placements. With a gap of only the two halos
between the columns, the columns split the rows and the supply grid into a
north-west and a south-east part (run R4). The gap between the columns is
therefore a full row piece of 16 um plus the halos, which places SC1's pair
against the west core edge at the present outline and leaves the SC1 region
about 36 um wide.

7.4 Pin plan
------------

Every pin has a fixed place, computed in the floorplan stage from the
outline, the macro columns and the dfi strip, so that pins keep their places
from run to run and each neighbour can meet its group in bit order. Each
edge segment holds its groups in the order of the following table, at one
pitch. The pitch is the widest whole number of tracks that fits the
segment's pins into it, at most 12 tracks (0.576 um), and the row of pins is
centred in the segment. East and west pins are on M4, south pins on M5, each
a shape of the layer's width (24 nm) and of the depth that gives the layer's
least area (84 nm), centred on a track (pitch 48 nm on both layers).

============= ================================= ======== ======= ============================================
Segment       Extent                            Pins     Pitch   Order
============= ================================= ======== ======= ============================================
West          top of SC1's pair plus the halo   332      0.288   north from ``sec_data`` (bit 0 first),
              to 1 um below the north edge                       ``sec_index``, ``sec_valid``, ``sec_ready``,
                                                                 ``meta_data``, ``meta_valid``,
                                                                 ``meta_ready``, ``cmd_data``,
                                                                 ``cmd_valid``, ``cmd_ready``
East, north   3 um above the middle to 1 um     168      0.528   north from ``dfi0_cs``, ``dfi0_address``
              below the north edge                               lanes, ``dfi0_wrdata_en``, ``dfi0_wrdata``
                                                                 lanes
East, middle  3 um either side of the middle    2        0.576   ``dfi_clk``, ``dfi_rst_n`` northwards
East, south   1 um above the south edge to      168      0.528   south from ``dfi1_cs``, ``dfi1_address``
              3 um below the middle                              lanes, ``dfi1_wrdata_en``, ``dfi1_wrdata``
                                                                 lanes
South, corner 1 to 4 um from the west edge      3        0.576   east from ``shift_clk``, ``core_rst_n``,
                                                                 ``core_clk``
South, middle east edge of SC1's pair plus the  113      0.576   east from ``test_mode``, ``scan_en``,
              halo to the strip less the halo                    ``test_occ_core``, ``test_occ_dfi``,
                                                                 ``scan_in[n]`` and ``scan_out[n]`` by chain,
                                                                 ``cfg_rst_n``, ``cfg_clk``, ``reg_req``,
                                                                 ``reg_write``, ``reg_addr``, ``reg_wdata``,
                                                                 ``reg_ack``, ``reg_rdata``
============= ================================= ======== ======= ============================================

The order follows the data flow. On the west edge the streams come in the
order in which a write uses them. The sector stream is the widest and feeds
both macro pairs, so it takes the southern part of the segment, at the
height between the two pairs. Its index and valid lie beside ``sec_ready``,
next to the skid register and the slot valid table. The metadata pins face SC0's metadata pair
in the north-west corner, and the command pins take the north end.

On the east edge each sub-channel's group faces the sequencer that drives
it, SC0 in the north half and SC1 in the south half. The command phases,
chip selects and write enables lie next to the middle, where the issue
control stands and ``dfi_clk`` enters at the root of the dfi tree. The data
lanes run outwards from there. A bus of phase words is taken one lane at a
time, so that the 8 phase bits of one lane (bit 12p + lane of
``dfiN_wrdata``, bit 7p + lane of ``dfiN_address``) lie together for the PHY
slice that serializes them. The two halves mirror each other about the
middle.

On the south edge the scan chains are vertical bands that start and end at
the south edge, numbered from west to east within each domain, so each
chain's input and output pins lie side by side. The register port follows,
with ``cfg_clk`` at its west end.

The pitches come from the port budgets. Every port register must stand at
its pin. The west inputs leave 461 ps to the binding register, and the DFI
outputs about 250 ps for clock-to-output and wire. At 0.288 um the 332 west
pins give about one port register a row (0.27 um), so the input registers
form one column of cells along the edge. At 0.528 um each DFI output register
has two rows of the strip's east column to itself. Pins packed at the least
spacing (two tracks) would put up to ten port registers in one row and
stack them several cells deep.

7.5 Spare cells
---------------

Islands of spare cells are placed in the base layers, so that a late change
of the function can be made by new wiring alone, without a new set of base
masks. Each island holds the cells of the following table. The mix follows
the logic that late changes touch most: control and handshakes, counters
and their comparators, the register port, the issue decision and the
sequencers' timing counters.

========= ===================== ===== ==============================================================
Kind      Cell                  Count Use
========= ===================== ===== ==============================================================
flop      ``SDFHx1`` RVT        2     A state bit or counter bit, of the scan flop that the design
                                      uses throughout
inv       ``INVx2`` RVT         3     Polarity, an inverter pair on a data net, the select of the
                                      multiplexer
nand      ``NAND2x1`` RVT       2     Enables and qualifiers, inputs tied high so that one input can
                                      be cut to make an inverter
nor       ``NOR2x1`` RVT        2     Enables and clears
aoi       ``AOI22x1`` RVT       1     Two-term select or compare
oai       ``OAI22x1`` RVT       1     Two-term select or compare
xor       ``XOR2x1`` RVT        1     Comparator bit, counter carry, parity
mux       ``AO22x1`` RVT        1     Two-input multiplexer with one of the inverters on its select,
                                      since the kit has no multiplexer cell
buf       ``BUFx2`` RVT         1     A repeater or a delay on a rewired net
tielo     ``TIELOx1`` RVT       1     Ties the island's inputs low
tiehi     ``TIEHIx1`` RVT       1     Ties the NAND inputs high
========= ===================== ===== ==============================================================

The cells are RVT, the threshold voltage of 94% of the design's cells after
power recovery, which keeps the spares' leakage at its lowest. A change on
the design's tightest core_clk path (the ECC trees, about 110 ps of setup
slack at SS) can still take two or three RVT gates of about 25 ps each. The
gates are of the x1 size (x2 for the inverter), which drives a local net of
a few loads at the speed of the logic they join. Every input is tied by the
island's own tie cell, NAND inputs high and all others low, flop data, scan
and clock pins included, so the flops hold their state with the clock low.
Outputs are left open.

An island holds 16 cells of 2.01 um2 in three rows of at most 3.3 um. The
grid islands beside the command ingress hold one more NOR2 and one more
AO22, 18 cells of 2.23 um2 in the same three rows, because the counter
change of release 1.4 (section 7.6) used up those two kinds first. There
are 46 islands and 742 cells, with 93.2 um2 of cell area. A few percent of
the cells is the usual share for a block that is expected to take small
control fixes, and each island covers a change of some ten gates and two
flops. Sign-off's placed cell count includes them (742 of 31,306 in the
tall slot in run R60).

Islands are placed by the stage ``3_spare_cells`` before global placement,
at sites found by query from the floorplan, as listed in the following
table. The islands of the status counters are the exception. The counters
are placed by their logic, and a few fixed cells moved them by some 50 um
from one run to the next, so their islands are placed by the stage
``4_global_place`` at the middle of each counter group, found by query once
global placement has placed the group, and before the cells are legalized.
A site moves by at most 6 um to find free rows for the whole island. Rows
are cut around every macro and its halo, so no island stands there, and
sites under the macros are left out. The islands placed before global
placement stand at least 4 um from the path of the core clock trunk (north
from the core clock controller to mid-height, then east to the middle of the
core) and 8 um from every clock pin. The counter islands keep clear of the
clock pins only, because the trunk is built after them and its buffers are
legalized around them.

============== ========= ==============================================================
Region         Islands   Sites
============== ========= ==============================================================
dfi strip      16        Along the middle of the strip, every 12 um, for the sequencers,
                         the issue control and the DFI output registers
core           24        A square grid of 24 um over the core west of the strip. The
                         three sites within 30 um (Manhattan) of the ``cmd`` site hold
                         the larger island (``core18``, ``core21``, ``core22``)
cmd            1         10 um inside the core from the middle of the ``cmd_`` pins,
                         for the command ingress
reg            1         10 um inside the core from the middle of the ``reg_`` pins,
                         for the register port
count          4         The middle of each status counter group, in the order
                         TAG_MISMATCH_COUNT, POISON_COUNT, REFUSED_COUNT, LOST_COUNT
============== ========= ==============================================================

Islands are named ``spare_<region><number>``, for example ``spare_dfi03``,
and their cells ``spare_<region><number>_<kind><n>``, so that reports,
checks and a change list find them by name. Every register of run R32
lies within 23.8 um (Manhattan) of the middle of an island, and the spare
check fails above 26 um. In run R30 half of the registers lay within
11.0 um. The check also fails where a register of a status counter lies
more than 12 um from the middle of its own island, or where ``core18``,
``core21`` or ``core22`` holds fewer than three NOR2 or two AO22.

Release 1.4 took 85 of the spares, in 15 islands around the command
ingress, for the counter change of section 7.6 (run R36), and left only one
NOR2 and one AO22 in each southern region of the core grid. From release
2.0 the layouts are built from RTL that holds that change, so all of their
spares are free. In the tall slot's layout of release 3.0 (run R60) every
register lies within 23.6 um of an island and every counter register within
5.7 um of its own.

The spares are placed fixed and marked dont_touch, the flops only once the
clock trees are built, because the tree builder stops on a flop that it may
not change. Scan stitching, the tie cell repair, timing and hold repair,
power recovery and the hold cell removal leave them as placed, and filler
cells are placed around them. They count in the leakage, the IR drop, DRC
and LVS like any other cell.

7.6 Metal-only changes
----------------------

A change made after the base layers are fixed uses the spare cells and new
wiring alone. It is written as a change list in ``eco/``, one edit a line,
which names spare pins and nets, a net either by name or by a pin on it
(``@INST/PIN``), so that a register's output can be named by the register.
The edits are ``pair`` (an inverter pair inserted ahead of some or all loads
of a net), ``connect``, ``disconnect``, ``tie`` (a spare input back onto its
island's tie), ``move`` (loads from one net to another) and ``reroute``.
Only spare pins may leave their ties, and no net may get a second driver.

The stage ``12_metal_eco`` (``make eco``) applies the list to the base
database, lifts the spares' dont_touch for the edits, takes the wires off
every net whose pins changed and routes those nets again, by the router's
incremental global route and its detailed route. Antennas are cured in metal
alone, since a diode or a repeater would be a new cell. The stage fails if
any cell was added, removed or resized, or changed its place, orientation or
placement status. The flow places no metal fill, so none is redone, and the
filler cells stay as they are. The stage writes the changed database, DEF,
netlist and GDS to ``build/eco/``, from which the hand-off views are made.

Release 1.4 changed the function in this way on the base layers of
release 1.3: the four status counters stop at 0xFFFF (section 4). Its patch,
its change list of 85 spares, the search that found them and the digest of
the base layers are kept at its commit, ``3189c5d``. From release 2.0 the
base layers are built new from the shipped RTL, which holds the saturating
counters, so no change list is applied. The metal-only stage stays in the
flow for a later change, which is given to ``make eco`` as
``ECO_CHANGES``, and would be judged by a sign-off configuration of its own
with a ``[frozen]`` table against the base DEF of the release that it
changes. ``make spare-cells`` counts the spares by
region and kind.

7.7 Square slot
---------------

The square slot places the same netlist beside a PHY whose x24 slice is
shorter along the die edge, so the slot is as tall as wide. Every interface
keeps its edge (streams west, DFI east, register port and scan south,
``core_clk`` and ``shift_clk`` at the south-west corner), and every target
and port budget is that of the tall slot. The flow builds it with
``SLOT=square`` from the settings of ``flow/slots/square.tcl`` and shares
every other script with the tall slot. Each slot synthesizes the same RTL
at the periods that its layout is built for, the square slot at 0.8333 and
0.9375 ns. From release 3.0 the tall slot is built at 0.8333 and 0.75 ns
with the DFI output columns and reset line of section 7.8, which the square
slot does not use.

7.7.1 Outline
~~~~~~~~~~~~~

The square keeps the core area frozen with the RTL, 120.474 x 192.78 um or
23,225 um2, and sets it at 1:1 on the site grid, with an even number of
rows as in the tall slot::

    side   = sqrt(23,225)            = 152.40 um
    width  = 2,822 sites x 0.054 um  = 152.388 um
    height = 564 rows x 0.27 um      = 152.28 um

The core is 23,205.6 um2, 0.09% below the tall slot's, and with the margin
of 2.16 um the die is 156.708 x 156.6 um, 24,540.5 um2, inside the limits
of 24,080 to 25,070 um2. With the same cells and macros as the tall slot,
the floorplan holds 51.4% with scan flops and taps, and sign-off counts
54.1% on the routed layout (run R46).

The dfi strip was sized as in section 7.3, from the dfi register area times
2.2 for the logic between the registers, over the core height at 54%. On the
shorter core this exceeds the 16 um minimum::

    strip  = 2.2 x 619.6 / (152.28 x 0.54) = 16.58 um

The strip runs from x 137.97 to 154.55 um over the full height. Its width
is fixed at those 307 sites (16.578 um), because SC1's west macro stands a
fixed distance west of the strip and bounds the segment of the south pins,
which are centred in it. The 625.9 um2 of dfi registers of release 3.1
would give 311 sites and move every south pin of the abstract by 0.144 um.

7.7.2 Macro rows
~~~~~~~~~~~~~~~~

A column of the four 64x256 macros needs 187.2 um plus halos, more than the
core height. A macro may be mirrored about its vertical axis but not turned
by 90 degrees, because its M4 signal pins and M4 supply stripes would then
run across their layer's direction and the M5 straps could no longer reach
the stripes. Each sub-channel's pair therefore stands in one row against the
dfi strip, SC0's along the north edge and SC1's along the south edge. The
west macro of each pair (``u_sram_N_0``) is mirrored and the east one
(``u_sram_N_1``) is not, so both pin columns open onto one channel between
them. The east macros stand one halo from the strip. The 64x28 pairs stand
at the west end of the band between the rows, one halo from the 64x256
macros, mirrored so that their pins face the packers. The following table
gives the places of run R46.

=========================== ====== ================ ================== ============
Macro                       Orient x (um)           y (um)             Pins face
=========================== ====== ================ ================== ============
``u_ingress.u_sram_0_0``    MY     45.47 to 78.72   107.616 to 154.416 east
``u_ingress.u_sram_0_1``    R0     102.72 to 135.97 107.616 to 154.416 west
``u_ingress.u_sram_1_0``    MY     45.47 to 78.72   2.16 to 48.96      east
``u_ingress.u_sram_1_1``    R0     102.72 to 135.97 2.16 to 48.96      west
``u_meta_queue.u_sram_0_0`` MY     45.47 to 60.10   99.648 to 105.648  east
``u_meta_queue.u_sram_0_1`` MY     45.47 to 60.10   91.68 to 97.68     east
``u_meta_queue.u_sram_1_0`` MY     45.47 to 60.10   50.976 to 56.976   east
``u_meta_queue.u_sram_1_1`` MY     45.47 to 60.10   58.992 to 64.992   east
=========================== ====== ================ ================== ============

The channel between the macros of a pair is 24 um wide (x 78.72 to
102.72 um), 20 um of rows inside the halos. It holds the pair's write
buffers and read registers, about 780 scan flops of 355 um2, and the SRAM
clock buffers, while the 2 x 521 macro pins on the same M4 heights face
each other across it. A row piece under 16 um gets no tap (section 7.3), so
a narrower channel would leave these cells without legal rows, and in run
R43 a pin edge facing a region of 34 um already reached 120% of the routing
capacity. At 20 um of rows the flops fill about 38% of the channel.

7.7.3 Regions
~~~~~~~~~~~~~

The macro rows divide the core into the regions of the following table. The
band lies between the two rows of 64x256 macros, from the west region to the
strip. The densities are the placed cells over the rows less taps and fixed
cells at the first placement (run R46, ``make SLOT=square
region-density``), against the plan.

============== ======================= ============================================ ===== =====
Region         Extent (um)             Contents                                     Plan  R46
============== ======================= ============================================ ===== =====
dfi strip      x 137.97 to 154.55,     As in the tall slot (section 7.2)            41%   27.5%
               full height
Channel north  x 78.72 to 102.72,      SC0's write buffers, read registers and      38%   45.1%
               y 107.616 to 154.416    SRAM clock buffers
Channel south  x 78.72 to 102.72,      SC1's write buffers, read registers and      38%   59.0%
               y 2.16 to 48.96         SRAM clock buffers
Band           x 43.47 to 137.97,      Syndrome and packer registers, ECC trees     49%   55.5%
               y 50.96 to 105.62       and FIFO storage of both sub-channels, SC0
                                       in the north half and SC1 in the south half,
                                       each FIFO against the strip, and the 64x28
                                       pairs at the west end
West region    x 2.16 to 43.47,        Input registers, skid register, slot valid   24%   20.3%
               full height             table, command ingress, metadata queues,
                                       and in the south the register port near
                                       ``cfg_clk`` and the status counters
============== ======================= ============================================ ===== =====

Global routing of run R46 had no overflow. Its tightest area reached 108% of
the capacity that detailed routing can fill, at (45.6, 101.5) um at the
corner of SC0's 64x28 pair, and 0.2% of the die lay above 100%. The
congestion is highest along the axis of the channels through the band and
along the west edge of the strip.

7.7.4 Choice of arrangement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The alternative to the rows was the staggered columns of the tall slot,
shortened to the square with SC1's pair off the west edge. It was to be
placed and judged against the rows if their first placement showed a region
too dense, congestion that routing could not clear, or a first clock tree
over 340 ps at SS. Run R46 showed none of these, so the rows arrangement is
kept and the alternative was not placed:

- No region lies above the placer's target density of 62%. The band and
  both channels are denser than the plan, the south channel most at 59.0%,
  and the west region and the strip are lighter.
- Global routing has no overflow.
- The first clock tree reaches the latest core register at 320.1 ps at SS,
  under 340 ps (section 8.5).
- The routed setup slack at 1,200 MHz is +48.8 ps on the flow's extraction
  and +57.1 ps at sign-off.

7.7.5 Pin plan
~~~~~~~~~~~~~~

The pins follow the rules of section 7.4, with the same groups, order,
layers and shapes, on the segments of the following table. No macro stands
on the west edge, so the stream pins are centred on it. Their segment caps
the pitch at 0.288 um, that of the tall slot, so that the input registers
keep one column of about one register a row. Without the cap they would
spread over the whole edge at 9 tracks (0.432 um).

============= ============================================ ==== =======
Segment       Extent                                       Pins Pitch
============= ============================================ ==== =======
West, middle  Centred on the west edge, 95.6 um            332  0.288
East, north   3 um above the middle to 1 um below the      168  0.432
              north edge, 74.3 um
East, middle  3 um either side of the middle               2    0.576
East, south   1 um above the south edge to 3 um below the  168  0.432
              middle, 74.3 um
South, corner 1 to 4 um from the west edge                 3    0.576
South, middle 5.0 um, 1 um past the corner pins, to SC1's  113  0.336
              west macro less the halo, 43.47 um
============= ============================================ ==== =======

Each east segment holds its 168 pins at 9 tracks (0.432 um), since 10 tracks
would need 80.6 um. Each DFI output register then has 1.6 rows of the
strip's east column to itself, where the tall slot gives two. No macro
shades the corner, so the south segment starts 1 um past the corner pins and
ends at SC1's west macro, 38.5 um that hold 113 pins at 7 tracks
(0.336 um). The register port and scan budgets of 2.0 and 4.0 ns leave room
for the closer pitch.

7.7.6 Spare cells
~~~~~~~~~~~~~~~~~

The islands follow the rules of section 7.5 on the square's outline. There
are 49 islands and 788 spare cells, with 99.0 um2 of cell area. The plan
estimated about 742 cells in 12 strip and 20 grid islands, but the rules
give 13 strip sites on the 152.28 um strip and 30 grid sites clear of the
macros. The following table gives the islands by region in run R48.

========== ======= ===================================================================
Region     Islands Sites
========== ======= ===================================================================
dfi strip  13      Along the middle of the strip, every 12 um
core       30      The 24 um grid west of the strip, 36 sites of which 6 lie inside
                   macros and are left out: 12 in the west region, 11 in the band,
                   4 in the channels and 3 at the west edge of the strip beside the
                   east macros. ``core20`` and ``core26``, the two within 30 um of
                   the ``cmd`` site, hold the larger island.
cmd        1       10 um inside the core from the middle of the ``cmd_`` pins
reg        1       10 um inside the core from the middle of the ``reg_`` pins
count      4       The middle of the bounding box of each status counter group
========== ======= ===================================================================

The status counters stand by the register port in the south of the west
region, beside the trunk's path north from the core clock controller. With
the rules of the tall slot (run R46) the fourth counter island found no
room, because its site lay in the keep-out of the trunk, and two counter
registers lay 14.4 and 12.5 um from their islands, over 12 um. The counter
islands therefore keep clear of the clock pins only (section 7.5), which
placed all four in run R47 but left the two registers as far, and the
square places each at the middle of its group's bounding box, not at the
centroid, which keeps the farthest register nearest. In run R48 every
counter register lies within 12 um of its island (farthest 10.9 um) and
every register within 26 um of an island (farthest 25.2 um). The spare
check holds ``core20`` and ``core26`` to three NOR2 and two AO22 each.

7.8 DFI side of the tall slot
-----------------------------

At 0.75 ns the DFI outputs of the release 2.3 layout missed the arrival of
340 ps that section 6 derives. At the first clock tree (run R56) 315 of
the 336 outputs failed, and the worst, ``u_sequencer_1.dfi_wrdata[37]`` to
``dfi1_wrdata[37]``, was made up as the following table gives.

================================================== ============
Part of the path, SS with derate                   Delay
================================================== ============
``dfi_clk`` from the pin to the register           224.3 ps
Register, clock to QN (``SDFHx1``, LVT)            70.4 ps
Inverter, driving the wire to the port buffer      60.9 ps
Port buffer                                        66.0 ps
Arrival at the pin, wires included                 421.9 ps
================================================== ============

The tall slot therefore places each DFI output's register, inverter and
port buffer in the row nearest its pin, abutted against the east end of
the row. The pins lie 0.528 um apart and the rows 0.27 um, so every pin has
a row of its own. The cells are SLVT: an ``SDFHx1`` register, an ``INVx2``
on its QN, which the scan flop needs because it has no Q, and a ``BUFx4f``
port buffer, which stays because sign-off wants a buffer at every switching
port. The detailed placement stage sets them after the port buffers are
inserted and fails where a port is driven through any other cell. An
``SDFHx4`` register was tried first (run R57). Its 336 copies took 1.48 mW
and brought the standard-cell power to 19.10 mW, over the grade's goal of
18.5 mW. With ``SDFHx1`` the power is 18.38 mW (run R59). The register's QN
also drives the wire to the scan input of its chain neighbour (10.6 fF).

Every dfi register is reached from ``dfi_rst_n`` through the test bypass of
the dfi reset synchronizer, and the path from the pin is bounded to one
``dfi_clk`` period, 750 ps at this grade. The bound binds in ``shift`` and
``capture``, where the bypass passes the pin to the registers. The bypass gate
and its inverter stand beside the ``dfi_rst_n`` pin at the middle of the east
edge. The gate drives a line of SLVT ``BUFx6f`` buffers on the strip's middle
line, north and south of the pin, one in the middle of each 24 um stretch of
the strip, each fed by the one before it and driving the reset loads of its
stretch. A line ends at the farthest stretch that holds loads. The buffers
that synthesis and earlier repair put on the reset net are taken off first, so
that the line takes every first-level load, and later repair buffers the loads
of each stretch. In run R59 the first-level loads lay in the two stretches
south of the pin, so the line has two buffers. Without the line, at the first
placement at 0.75 ns (run R56), the bound had +144.0 ps in ``shift`` and
``capture`` (``dfi_rst_n`` to ``u_fifo_0.read_select[3]``).

The following table gives the worst DFI output at SS through the steps of
the dfi side and the clock tree of section 8.6, on the placement estimate
at the first clock tree, on the flow's extraction of the routed layout and
at sign-off of the 10,667 MT/s grade. R57 placed the columns with
``SDFHx4`` and ``INVx3``, R58 added the output registers' own leaves, and
R59 added the reset line and took the cells above. R59's figures at the
first clock tree come from the release run R60, whose layout equals R59's.

===== ==================== ==================== ====================
Run   First clock tree     Routed, flow         Sign-off setup
===== ==================== ==================== ====================
R56   -81.9 ps             --                   --
R57   +43.3 ps             +57.2 ps             +55.9 ps
R58   +90.8 ps             --                   +84.2 ps
R59   +23.0 ps             +54.6 ps             +54.1 ps
===== ==================== ==================== ====================

The sign-off column is the worst setup slack of the grade, which in R57
and R59 is a DFI output.

8 Clock trees
=============

8.1 Structure
-------------

``core_clk`` enters at the southwest corner and its heaviest loads (read
registers, packers, FIFO storage and the eight SRAM clock pins) lie in the
middle of the die. The cells of each clock controller are placed together
beside its clock pin, moved along the edge clear of any macro and its halo.
The core controller stands at the south edge near the corner pin, just east
of SC1's macro column, and the dfi controller at the east edge beside the
``dfi_clk`` pin. ``shift_clk`` runs from the southwest corner to both
controllers and the cfg mux (section 8.3).

The tree builder starts each tree at its clock port and builds through the
controller and the clock gates, so that it balances gated branches against
free ones. On ``core_clk`` it starts below the placed trunk of section 8.2. The tree buffers are SLVT cells. The clock wires are estimated on
M5 while the tree is built and are routed on M4 to M7. The builder works to
a skew bound of 55 ps, inside the limit of 80 ps per domain, and the port
registers of each domain are held to 5% of the period around their mean
arrival. The dfi tree stays inside the east strip, where every dfi flop is
placed.

The SRAM clock pins are taken off the core clock net before the build,
because the builder would otherwise give the macros a tree of their own,
clocked well ahead of the registers. Each SRAM clock pin is then driven by an
SLVT buffer of its own placed beside the pin and fed from the input of a
tree buffer above the nearest leaf buffer, so that it loads no leaf net. In
the square slot that buffer stands two levels above the leaf, and the macro
is clocked about two buffer stages ahead of the registers around it. In the
tall slot it stands one level above, one stage ahead, because two stages
put the macros more than the 80 ps skew target ahead of the last registers
(82.8 ps at SS, run R64). The
macro inputs have a hold time of 50 ps, and with the macros clocked at the
registers' latency every data, address and enable pin needed a chain of
hold buffers, 2,637 cells in run R18. The lead covers most of that hold
time and lengthens the window of the read path from the macro to its read
register by the same amount. Only the write paths into the macros lose it,
and they start at registers.

8.2 Insertion delay
-------------------

At RVT the controller, trunk and tree of the plan add up to about 430 ps at
SS, over the limit of 350 ps. The controller wrappers and the tree buffers
are therefore SLVT cells, while flops stay LVT or RVT, which keeps the SLVT
share to a few percent against the limit of 35%. The plan's budget, given in
the following table, counted on a placed trunk for ``core_clk``.

=============================== ============
Part                            Budget (SS)
=============================== ============
Clock controller                70 ps
Trunk to the load centroid      90 ps
Tree (at most one gate level)   155 ps
Sum                             315 ps
With 5% derate                  331 ps
Limit                           350 ps
=============================== ============

The trunk is a chain of three SLVT ``BUFx16f`` buffers from the core
controller to the centroid of the core loads, north on M7 and then east on
M6, at most 40 um apart. Its wires follow a wide, double-spaced rule. M6 and
M7 accept only the widths of their width table, and the router draws any
other width as minimum-width taper, so the rule uses 0.16 um, the first wide
width, in place of twice the minimum. The trunk buffers are marked
``dont_touch`` once wired. The tree builder then keeps them and builds one
balanced tree below the tap, gated and free branches together.

A first attempt gave the builder the trunk's tap and the nets below it
instead of the clock port. It left the 264 gated branches unbalanced against
the free ones, with 137 ps of setup skew at SS and a clock arrival of 399 ps
at the SRAM clock pins, and was dropped. With the trunk kept as above, the
spread at the clock tree stage is 32 ps.

In run R8 the controller took 89 ps against its budget of 70, the trunk
about 73 ps against 90 and the tree below it about 122 ps against 155. The
following table gives the routed figures at SS in ``func`` from the
project's clock tree check of runs R18 and R28, with derates and extracted
parasitics.

=============================== ============ ============ ============ ============
Tree                            Insertion    Skew         Insertion    Skew
                                R18          R18          R28          R28
=============================== ============ ============ ============ ============
``core_clk`` through the trunk  296.5 ps     34.5 ps      326.7 ps     66.8 ps
``dfi_clk`` through controller  270.1 ps     71.7 ps      254.2 ps     56.4 ps
``cfg_clk`` through the mux     143.8 ps     3.7 ps       113.4 ps     2.3 ps
=============================== ============ ============ ============ ============

The FIFO entries' clock gates of R21 put 3,672 registers behind a gate and
a subtree of their own, which made the ``core_clk`` tree deeper and its
spread wider, within the limits of 350 ps and 80 ps.

The latest ``dfi_clk`` registers are bits 265 to 287 of SC0's burst
registers, which stand at the height of the middle of SC0's macro column
behind their own clock gates. The clock gates of the dfi registers belong
to the dfi strip like the registers, because the placer keeps every other
cell out of it. Left free, one gate of these bits stood 40 um west of the
strip, across SC0's macros, and its branch arrived 60 ps after the mean
(run R15).

The ``dfi_clk`` tree drives the far ends of its narrow strip through
``BUFx6f`` stages of some 50 ps each. Sign-off holds every register on a
port path within 5% of the period of the mean arrival of its clock, 46.9 ps
for ``dfi_clk`` (37.5 ps at 0.75 ns). The clock tree stage therefore finds
the registers on the paths of the ports that have budgets and takes every
tree buffer on the way to one beyond 70% of that window to ``BUFx12f``, in
rounds. With the pin plan of section 7.4 the port registers stand in single
columns along their pins, and in run R18 the farthest port register of any
clock lies 15.6 ps from its mean (16.4 ps in run R28).

8.4 Duty cycle
--------------

The high phase at a register clock pin is half the period plus the arrival
of the falling edge less that of the rising edge. Sign-off timing applies
the 5% derate late to one edge and early to the other, although both pass
the same cells, so the worse pairing takes about 10% of the insertion delay
from one phase, some 27 ps at 270 ps. The SLVT buffers of the trees also
pass a falling edge later than a rising one, by 2 ps a stage in the
library's tables and by up to 20 ps over a routed ``dfi_clk`` branch. At SS
the shortest low phase is therefore about 43.5% of the period, below the
45% of the specification, while at FF, with less insertion, it is 45.5%
(run R18). In run R28 it is 43.18% on ``core_clk`` and 43.99% on
``dfi_clk`` at SS, and 45.68% at worst at FF.
The specification's limit applies to the controllers in simulation, and the
controllers' cells cut from the final netlist, run with the delays of the
routed layout and without derates, keep every phase above 48% at the
controller outputs and at the earliest and latest registers. The timed
runs and the duty cycle at every register are given in the LUGGER-WDP
Clock Controller Results.

A tree of inverters, whose edges take turns and so cancel the difference
in pairs, was tried in run R17. The tree builder made it deeper, the
``core_clk`` insertion rose to 347.5 ps and the ``dfi_clk`` skew to 97.3 ps,
and the shortest phase fell to 42.4%, so the trees stay built of buffers.

A second attempt chose the tree cells by their rise and fall in the
library's tables, where a buffer passes the falling edge ahead of the rising
one once it drives a heavy load. Trees of ``BUFx12f`` and ``BUFx16f`` alone
with clusters of 32 registers (run R25) left the shortest low phase at
43.59% on ``core_clk`` and 43.20% on ``dfi_clk``, raised the ``core_clk``
skew to 66.9 ps and cost setup slack, so the trees keep the four buffer
sizes. Taking out the buffer chains ahead of the controllers' own registers
(run R23) cleared those registers but not the tree registers, whose branches
through the functional clock gates set the figure.

``make clock-duty-split`` splits the shortfall at the worst registers into
its parts along each clock path. In run R28 the worst ``core_clk``
register, one of the controller's own behind the tree builder's chain of
ten buffers, lost 35.4 ps of its 68.2 ps to the rise and fall difference of
those buffers, and the tree registers lost some 19 ps to the derates, 12 ps
to the rise and fall difference, 12 to 15 ps to the different slews of the
early and late analyses and 11.8 ps to the controller. A third attempt
(run R31) therefore inverted each tree at its first buffer and restored it
ahead of the last buffer above every sink, so that the buffers' differences
cancel in pairs. The shortest phase rose to 44.22% on ``core_clk`` and
44.83% on ``dfi_clk``, but the deeper tree's derates and analyses grew as
much as the difference fell, and the worst setup path lost 34 ps, so the
trees keep their buffers. With no rise and fall difference at all, the
derates, the analyses and the controller still take 54.6 ps of the 50 ps
that 45% allows at the worst ``core_clk`` register. The release 1.3 layout
(run R32) gives 42.98% on ``core_clk`` and 44.35% on ``dfi_clk`` at SS and
46.18% at FF, and the item stays open.

8.3 Shift clock distribution
----------------------------

In shift the core, dfi and cfg registers take ``shift_clk`` through trees
of different insertion below their entries (the shift leg of each clock
controller and the cfg clock mux), so the distribution is matched at the
registers, not at the entries. The tree builder's own buffers on
``shift_clk`` are removed after the trees are built. The entries stay on
the port through the build, because the builder clones a controller's OR
gate and the mux when ``shift_clk`` is off them, and the clones then have
no shift input.

A root buffer (SLVT ``BUFx16f``) stands beside the pin. Each tree has a
branch of SLVT ``BUFx2`` padding buffers beside the root, then SLVT
``BUFx6f`` line buffers at most 30 um apart along an L from the root to
its entries. The padding of each branch is first set in rounds from the
mean arrival of its registers at SS and FF, estimated on placement, against
the latest tree. The placement estimate puts the routed core tree about
13 ps too early and the long dfi branch about 11 ps too late (run R10), so
the stage then routes globally once, sets the padding again from those
wires and routes again to measure it. The following table gives the
branches of run R11.

======== ======= ===== ============ ============================= =============================
Branch   Padding Line  Entry, SS    Register mean, global routes  Register mean, extracted
                                    SS / FF                       SS / FF
======== ======= ===== ============ ============================= =============================
core     2       1     102.0 ps     343.1 / 211.4 ps              333.0 / 207.4 ps
dfi      0       6     168.2 ps     340.5 / 210.6 ps              329.5 / 205.3 ps
cfg      10      2     258.5 ps     339.3 / 204.3 ps              326.2 / 197.4 ps
======== ======= ===== ============ ============================= =============================

With extracted parasitics the three means lie within 6.7 ps at SS and
10.0 ps at FF (run R11). The dfi tree spreads its own registers over
71.4 ps at SS, which no matching of the means can remove.

8.5 Core clock of the square slot
---------------------------------

In the square slot the heaviest core loads lie in the band, further from
the corner pin than in the tall slot. A trunk run on from the corner to the
band, above a tree that still spans the core, would add 35 to 50 ps against
the 25 ps left under 350 ps (LUGGER-WDP Design Review, SQ-02). The core
clock controller is therefore placed "far", on its port's wire at the east
end of the south edge's free run from the ``core_clk`` pin, one halo and
4 um before SC1's west macro, at (39.47, 2.16) um and about 36 um from the
pin. The 1,206 core loads west of every macro (x < 43.47 um, the west
region) hang on a branch buffer, ``core_branch`` (SLVT ``BUFx16f``), beside
the first trunk buffer and fed from its output. The trunk, three
``BUFx16f`` at most 40 um apart, runs north from (37.64, 2.43) um and then
east to the centroid of the other loads at (75.91, 75.76) um, with 250 loads
on its tap, so the tree below the trunk covers only the band, the channels
and the macros. The tree builder put one ``BUFx4`` ahead of the branch
buffer to balance the branch against the rest of the trunk (run R46), and
the flow's check of the trunk after the build lists it. The dfi tree stays
in the strip as in the tall slot.

The following table gives the latest arrival at a core register at SS in
``func``, with derates, from the flow's timer at the first clock tree and
on the routed layout with the flow's extraction, rising and falling edge.

=============================== =================== ===================
Stage                           Square slot, R46    Tall slot, R43
                                                    (release 2.0)
=============================== =================== ===================
First clock tree                320.1 / 340.6 ps    314.1 / 332.9 ps
Routed, flow's extraction       300.0 / 316.8 ps    318.4 / 332.2 ps
=============================== =================== ===================

At the sign-off of release 2.1 (run R51) the project's clock tree check
measured the ``core_clk`` insertion from its pin at 310.7 ps at SS, with
54.1 ps of skew, and ``dfi_clk`` at 209.0 ps with 28.1 ps of skew. The
tall slot's layout of release 3.0 gives 333.3 ps with 64.5 ps of skew on
``core_clk`` (run R60). The port registers lay within 11.5 ps of
their mean, against the 41.7 ps that 5% of the period allows at 1,200 MHz.

8.6 Dfi tree of the tall slot
-----------------------------

At the first clock tree at 0.75 ns the dfi tree of release 2.3 reached
the 336 DFI output registers in 196.9 to 232.1 ps at SS, 215.0 ps on
average (run R56). The 224.3 ps of the worst DFI path of section 7.8
included the port (18.4 ps), the builder's root buffer ahead of the
controller (25.6 ps), the controller's PLL gate and OR gate (15.3 and
21.1 ps) and four tree buffers (141.6 ps). The target for the grade is at
most 170 ps to the output registers at SS at the first clock tree. After
the builder, the clock tree stage of the tall slot makes the following
changes:

- The dfi controller's PLL gate takes the ``dfi_clk`` port wire itself. The
  builder's root buffer keeps only the controller's synchronizers.
- Every builder buffer of the dfi tree below the controller is taken one
  size up (``BUFx4`` to ``BUFx6f``, ``BUFx6f`` to ``BUFx8``, ``BUFx8`` to
  ``BUFx12f``, ``BUFx12f`` to ``BUFx16f``), so every branch moves alike and
  the balance stays.
- The output registers are taken off the builder's leaves in runs of 12
  consecutive registers of the column. Each run hangs on a ``BUFx6f`` leaf
  buffer of its own beside it, fed from the net that feeds the leaf buffer
  that clocked the run's middle register. Builder buffers left without a
  load are removed.

The output registers are therefore clocked at the depth of the rest of the
domain, on short leaf nets of their own. Fed one stage ahead, from two
levels above the leaf, they took the ``dfi_clk`` tree's skew to 85.0 ps at
SS (run R64), over the 80 ps target, and the DFI outputs keep their slack
without that lead. The arrival at the output registers is bounded by the
port window of 5% of the period about the mean arrival, 37.5 ps, which
sign-off's clocks check holds. The following table gives the insertion at
the output registers at SS at the first clock tree, for the steps of
section 7.8. The square slot's dfi tree is built without these changes.

===== ============================ ========== ========== ==========
Run   Change                       Least      Mean       Most
===== ============================ ========== ========== ==========
R56   Tree of release 2.3          196.9 ps   215.0 ps   232.1 ps
R57   Gate on the port wire, one   179.0 ps   191.5 ps   203.3 ps
      size up
R58   Own leaves, two levels up    149.4 ps   159.3 ps   172.2 ps
R59   Reset line, smaller output   156.6 ps   162.4 ps   169.3 ps
      registers (figures of R60)
R65   Own leaves at the leaf       175.6 ps   190.5 ps   211.1 ps
      level, release 3.1
===== ============================ ========== ========== ==========

In R59 every output register meets the target of 170 ps. On the own leaves
at the leaf level of release 3.1 the first tree gives 175.6 / 190.5 /
211.1 ps (run R65), over that target, and the DFI outputs keep +42.6 ps at
sign-off at 10,667 MT/s against the +20 ps of the plan.

9 Power grid
============

Rails on M1 and M2 follow the rows. Straps run on M5 and M6, and the block's
supply pins are M7 straps over the whole core, macros included, where the
top-level grid connects. Each macro's M4 supply pins are strapped from M5.
M5 and M7 run vertically, so east-west signal crossings over the macros use
M6, and M6 straps over the macros are kept sparse.

The following table gives the straps of each grid. Each pitch is that of
one supply, and the VDD and VSS straps run side by side at the spacing of
their layer.

================ ===== ========== ========== =====================================
Grid             Layer Width (um) Pitch (um) Spacing of the pair (um)
================ ===== ========== ========== =====================================
Core             M5    0.120      5.40       0.072
Core             M6    0.288      5.40       0.096
Core, pins       M7    0.544      10.80      0.096
64x256 macros    M5    0.120      5.40       0.072
64x256 macros    M6    0.544      16.20      0.096
64x28 macros     M5    0.120      1.35       0.072
64x28 macros     M6    0.544      2.70       0.096
================ ===== ========== ========== =====================================

The V6 cuts between M6 and M7 are set at a pitch of 0.34 by 0.08 um,
because the generator's own array places them closer than the 45 nm
spacing of the kit's rules.

The static IR drop limit is 2.5% per rail at the typical corner, 17.5 mV of
the 0.7 V supply on each of VDD and VSS. At the 1,000 MHz grade the macros
are taken at 6 mW per 64x256 and 1.5 mW per 64x28 macro, 4 x 6 + 4 x 1.5 =
30 mW, or 43 mA. At the 1,200 MHz grade they are taken at 7.2 and 1.8 mW,
36 mW in all. At the 10,667 MT/s grade they are taken at 7.5 and 1.875 mW,
37.5 mW in all, because a macro's clock pin power grows with ``core_clk``
(1.2) but its access rate with the DFI rate (0.889 against 0.711 sectors a
ns, 1.25), and the larger factor bounds both. Sign-off adds these figures to
each macro's own power from its Liberty view (2.8 mW), so a 64x28 macro
draws 4.3 to 4.7 mW from a grid under 15 um wide. The standard-cell power
comes from the activity of the workload run.

Nearly all of the drop lies between the M7 pins and the macros' M4 rails,
since each macro draws its whole current through the few straps and via
arrays above it. The 64x28 macros are only 6 um tall, so they have a grid of
their own. On the sparse grid of the 64x256 macros they dropped 37 mV (run
R6). With M5 and M6 every 2.7 um and 0.288 um M6 straps the worst drop was
16.1 mV (2.29%) at the 1,000 MHz grade (run R36) and 19.2 mV (2.74%) at
the 1,200 MHz grade (run R40), on the 64x28 macros at both.

Two changes below the fixed M7 pins lower it. The M6 straps over every macro
are as wide as the M7 pins, 0.544 um in place of 0.288 um. Each M6 to M7
crossing then holds 14 V6 cuts in place of 6, and each M5 to M6 crossing an
array of 16 V5 cuts, while the number of M6 straps over the 64x256 macros,
and so the room left to the data crossing them on M6, stays as it was. The
wider straps take about 8 of the 250 M6 tracks in every 16.2 um over those
macros. Over the 64x28 macros M5 runs every 1.35 um, which doubles the straps that cross
each of their M4 supply rails. M5 runs north to south, so it takes nothing
from the crossings.

The following table gives the worst static drop of each rail at each
grade's macro powers: with the grid of release 1.4, at 1,000 MHz in run R36
and at 1,200 MHz in run R40, and with this grid on the tall slot's layout
of release 3.0 in run R60. Every grade of R60 judges the one layout. The
layout of release 2.0, the first on this grid, gave the same figures at
1,000 and 1,200 MHz (run R43).

=========== ===== ============================= =============================== ===========================
Grade       Rail  Release 1.4 grid              This grid (R60)                 Place of the worst drop
=========== ===== ============================= =============================== ===========================
1,000 MHz   VDD   16.06 mV, 2.29% (R36)         8.44 mV, 1.21%                  ``u_meta_queue.u_sram_0_0``
1,000 MHz   VSS   16.04 mV, 2.29% (R36)         9.08 mV, 1.30%                  ``u_meta_queue.u_sram_1_0``
1,200 MHz   VDD   19.2 mV, 2.74% (R40)          10.1 mV, 1.44%                  ``u_meta_queue.u_sram_0_0``
1,200 MHz   VSS   19.1 mV, 2.73% (R40)          10.8 mV, 1.55%                  ``u_meta_queue.u_sram_1_0``
10,667 MT/s VDD   --                            10.2 mV, 1.46%                  ``u_meta_queue.u_sram_0_0``
10,667 MT/s VSS   --                            11.0 mV, 1.57%                  ``u_meta_queue.u_sram_1_0``
=========== ===== ============================= =============================== ===========================

The worst drop still lies at the 64x28 macros, at (44.0, 192.0) um for
VDD in the north and (97.3, 45.7) um for VSS in the south. ``make ir-map``
draws both rails from the ``ir`` folder of a sign-off run.
``runs/r43_ir_map.png`` shows the tall slot at 1,200 MHz in R43. No map of
the release 3.0 layout is kept.

The square slot takes this grid by query on its own macro places, with M6
straps 0.544 um wide over every macro, M5 every 1.35 um over the 64x28
macros and the M7 pins over the whole core. The grid generator warned of
five rails beside the macros without a via up over two strap pitches, in the
band's first row above SC1's pair and below SC0's pair and beside SC0's
64x28 pair. The grid check of sign-off passed with every shape connected,
and the worst static drop at the 1,200 MHz macro powers was 9.23 mV (1.32%)
in run R51, at SC0's first 64x28 macro, against 10.8 mV (1.55%) in the tall
slot (``runs/r51_ir_map.png``).

10 Scan
=======

Every functional flop is a scan flop (the kit's ``SDFH``, whose only output
is QN, so chains invert). There are 16 chains, each within one clock domain
and balanced within its domain, so no chain crosses between trees. Clock
gates take ``scan_en`` on their test enable. Reset synchronizers and clock
controller flops are not scanned. A chain never ends on a synchronizer's
first stage.

The chains are first stitched by location after global placement, each over
a vertical band of its domain. A hop from one flop to the next has no logic,
so where the two flops hang on different leaves of the clock tree, their
skew must be padded for hold in every mode. Once the tree is built, each
chain keeps its flops, its first and its last, and is stitched again leaf by
leaf: the leaves in a loop up the west half of the band and down the east
half, and within a leaf each next flop the nearest one left. That cut the
hops between leaves from 6,677 to 1,671 over the 16 chains (run R28).

11 Timing estimates
===================

The following table lists the paths expected to bind at SS with 5% derate,
scan flops, clock gates and 30 ps uncertainty. These are the plan's
estimates, not results of a run. The measured figures stand in the run
records.

============================================================================ ===== ==============
Path                                                                         Clock Estimate
============================================================================ ===== ==============
SRAM clock to read register (218 ps access plus 10% for a typical-only view) core  0.35 ns
Read register through a partial ECC tree to the syndrome register            core  below 0.45 ns
Issue decision from registered flags to issue and pop registers              dfi   0.30 ns
Issue pointer to FIFO read mux and back to a burst register across a column  dfi   0.40 ns
DFI output from the ``dfi_clk`` pin, insertion included, SLVT clock cells    dfi   0.42 of 0.50
Skid register through the slot lookup to ``slot_busy`` and ``sec_ready``     core  below 0.35 ns
============================================================================ ===== ==============

12 Hold repair and power recovery
=================================

12.1 Hold repair
----------------

Hold is first repaired on the placement, in all three modes at SS and FF
together, to a margin of 10 ps, before the wires exist. Routing then makes
many of those paths slower and some faster. After detailed routing, the ECO
stage times every mode and corner on the flow's own extraction and takes
out each hold cell whose worst hold path, at each corner, keeps the
post-route margin without the cell's own delay. Cells that drive one
another may lie on one path, so they share that path's slack within a
round. Hold is then repaired on the extracted wires to the same margin, and
the new cells are routed and the layout extracted again. The repair pads
each end on its own extraction of the new routes, so some of its cells are
spare on the extraction of the repaired layout. A last stage takes those
out on that extraction by the same rule and adds no cell, so it cannot undo
itself. A second removal inside the ECO stage, on the repair's working
parasitics, took out 1,028 cells that its next repair put back (run R26).

The post-route margin is 10 ps. On the endpoints of run R18 with less than
20 ps of hold slack at FF, the flow's extraction read on average 0.4 ps and
at most 6.1 ps more slack than sign-off's, and sign-off must keep at least
the +3.6 ps that R18 had at FF.

The largest class of hold cells in R18 sat on the SRAM inputs, whose hold
time is 50 ps, and the macros now lead the registers (section 8.1). The
next sat on scan hops between leaves of the clock tree, which the leaf
order of section 10 makes few. The cells left pad the input ports, whose
least input delay is 0 ps from the mean clock arrival of the port
registers, so that every input register clocked after the mean needs its
skew and hold time as padding, and the scan hops that remain between
leaves.

12.2 Power recovery
-------------------

After setup and hold repair on the placement, a stage moves each logic cell
on a path with slack to the regular threshold voltage, or one size down in
its family, in batches from the path with the most slack, and takes a
change back where the paths through the cell keep less than 80 ps of setup
slack. On the endpoints of R18 with less than 200 ps of sign-off slack at
SS, the placement estimate read up to 75 ps more than sign-off (52 ps at
the first percentile), so 80 ps leaves a path that the estimate shows at the
guard band above zero at sign-off. Registers, clock gates, clock cells,
hold cells and the port buffers are left as they are. The fan-in of the
registers of the two known risks is held as timing repair left it: the
partial ECC trees into the packer's syndrome register (C5) and the efficiency-mode
issue decision into the issue registers. The router's own power recovery
took back every move it tried on this design (run R21) and is not used.

12.3 Results
------------

The following table gives the hold cells of the final layout by the class
of the endpoint of their worst hold path, from ``make hold-cells`` on the
flow's extraction of the final layout. A cell is spare where the path keeps
the margin without it and the cells after it. At the flow's margin of 10 ps
the last stage leaves 8 spare cells of 1,308 that it could not take out.

================================= ======== ======== =========== ===========
Class                             R18      R28      R28 needed  R28 needed
                                                    at 10 ps    at 0 ps
================================= ======== ======== =========== ===========
SRAM macro inputs                 2,637    23       20          0
Input ports to registers          864      827      822         584
Scan SI hops within a tree        475      448      448         31
Data between trees (shift)        194      10       10          0
All                               4,170    1,308    1,300       615
================================= ======== ======== =========== ===========

The R18 column counts the cells on sign-off's extraction. In R28 on
sign-off's extraction at the 3.6 ps that R18 kept at FF, 811 of the cells
are needed. The power recovery stage changed 2,353 cells of R28, and the
setup slack at SS into the known risks' registers on sign-off's extraction
was as follows: the ECC trees 112.4 ps in R18 and 135.9 ps in R28, the
issue decision 432.3 ps and 441.3 ps (``make risk-slack``).

13 Verification
===============

The self-checking top-level testbench is written from this specification
and must check every DFI cycle against it. Its tests are named by the
plusarg ``test``, and a run can chain tests, named in order and separated by
commas. The sign-off bench has twelve runs: ``test=resets,reset_gate`` and
``test=test_mode,dfi_clock`` chain two tests, ``test=crossing_dfi_core,
crossing_overlap,crossing_core_dfi,cut_bursts`` and ``test=restart_apply,
restart_status,restart_load`` the tests of resets that meet the crossing,
and every other test runs alone. The tests are listed in the following
table.

============================ ======================================================================
Test                         Content
============================ ======================================================================
``test=workload``            Sustained traffic in normal and efficiency mode, with the throughput
                             and ingress figures and the activity for power
``test=resets``              A dfi reset with exactly two and three entries in either FIFO, with
                             LOST_COUNT read after it. Each reset alone in mid-traffic, in both
                             modes, during a mode change and with one half of a pair packed, and
                             a request in the first cycle after each reset ends
``test=reset_min``           Each reset at its minimum length, alone and together, from a random
                             state and in every DFI cycle of a FIFO round trip
``test=mode``                Mode changes with commands held in every stage and waiting for
                             sectors, and a command in the first ready cycle after each change
``test=errors``              Tag mismatch, poison and refused commands
``test=conflicts``           Write buffer, metadata and slot conflicts, sectors for held slots,
                             and the latency bound
``test=wrlat``               ``tphy_wrlat`` 1 and 4 in both modes, ``tphy_wrlat`` lowered behind a
                             burst train, issue gaps of 0 to 63 and burst spacings of 3, 7 and 31.
                             At ``tphy_wrlat`` 4, sustained traffic in each mode must keep each
                             sub-channel at one burst every three DFI cycles, so both together
                             carry two
``test=registers``           Every register, field limits, writes during a mode change, and
                             resets during an update or a status read
``test=reset_gate``          Each reset asserted between edges with valid and ready high, and a
                             cfg reset with ``reg_ack`` high
``test=random``              Ten rounds of traffic at random pair, error and idle rates, each
                             with a random configuration change or reset, or neither
``test=test_mode``           Capture with ``test_occ_core`` on an idle core, which must take a
                             metadata word and a sector at exactly two pulses, the second at the
                             fifth core edge after ``scan_en`` falls, and none without the enable.
                             Then a burst train stopped by test mode, advanced by exactly two
                             capture cycles at the fourth and fifth ``dfi_clk`` edges after
                             ``scan_en`` falls with ``test_occ_dfi`` set and none without, and
                             resumed, and register accesses on ``shift_clk``
``test=dfi_clock``           Mode changes with ``dfi_clk`` stopped, during which STATUS must show
                             the old mode and ``cmd_ready`` stay low. Core resets in efficiency
                             mode with ``dfi_clk`` stopped and restarted one cycle later in each
                             of 48 steps, after which STATUS must never show the core running in
                             normal mode. Core resets in traffic with ``dfi_clk`` at 8 ns from the
                             reset to the restart
``test=crossing_dfi_core``   A core reset of 8 cycles falling 1.4 to 6.5 ns after a dfi reset
                             of 8 cycles ends, in steps of 0.1 ns, with entries in both FIFOs.
                             No half discarded or sent before may reach the DFI
``test=crossing_overlap``    A core reset held 24 cycles from 0.9 ns before a dfi reset ends,
                             and a second core reset at each 0.1 ns of the restart that follows
``test=crossing_core_dfi``   A dfi reset 0 to 18 ns after a core reset of 8 to 12 cycles ends,
                             with every accepted half sent. LOST_COUNT must read exactly 0
``test=cut_bursts``          A dfi reset 0 to 2.9 ns after a command in sustained pairs, at
                             ``tphy_wrlat`` 1 to 4. LOST_COUNT must count exactly the halves
                             not issued and the bursts cut off
``test=restart_apply``       A second core reset while the dfi side takes the restart's apply,
                             with TIMING at spacing 16 and ``tphy_wrlat`` 1. Every later command
                             must leave with those values
``test=restart_status``      STATUS and the counters read throughout a core reset, which must
                             show the last snapshot from before it
``test=restart_load``        A TIMING write taken at each ``cfg_clk`` edge from the first to the
                             eleventh after a core reset of 24 cycles asserts. A write taken
                             in the reset must be part of the restart
============================ ======================================================================

The four status counters are taken to 0xFFFF by traffic alone in runs of
their own, each about 73,000 to 135,000 core cycles long, too long for the
sign-off bench. They are listed in the following table and run on the RTL
(``make counter-saturation``) and on the final netlist (``make
counter-saturation-netlist``), and each of eight mutants of the counters (a
limit of 0xFFFE, or the wrap restored, on each counter) must fail one of
them (``make counter-mutants``).

====================================== ========================================================
Run                                    Content
====================================== ========================================================
``test=saturation counter=mismatch``   Pairs with mismatched tags to 0xFFF4, then back to back,
                                       so that one pair steps 0xFFFE by two. Poison counted on
                                       halves whose mismatch is dropped, the count held in
                                       normal mode, and a core reset at the limit with a read
                                       in the first cycle after it
``test=saturation counter=poison``     Halves both poisoned and mismatched, so that both counts
                                       reach the limit together, singles stepping across it,
                                       both held, and the core reset
``test=saturation counter=refused``    Refused singles to 0xFFFE, then one from each sub-
                                       channel in the same cycle. Refused singles discarded by
                                       a dfi reset at the limit, which count as lost and not
                                       refused, and the core reset
``test=saturation counter=lost``       Dfi resets with full FIFOs and queues, then exact losses
                                       to 0xFFF9, ten entries flushed in one step past the
                                       limit, a refused half discarded at the limit, and the
                                       core reset
====================================== ========================================================

Three more benches, at ``FIFO_DEPTH`` 4, 5 and 6, run ``test=workload``,
``test=reset_min`` and ``test=random``. The workload run prints
``FIGURE write_gbps``, the bursts times 32 bytes over the measured DFI time,
which must be at least 22.7 at 0.9375 ns a cycle and 28.4 at 0.75 ns. It
also prints ``FIGURE ingress_sectors_per_cycle``, the sectors accepted over
the cycles in which ``sec_valid`` is high, with sectors offered only to free
slots, which must be 1.0. Over a whole sustained run the ingress rate cannot
reach 1.0, because the 256 slots fill at the drain rate of 0.71 sectors a
core cycle.

After a core reset the ready outputs must not rise while a data cycle of a
burst issued before the restart is still due on the DFI, because the dfi
side acknowledges the restart only once its burst registers are empty.

A core that ran in its old mode for one cycle after the apply acknowledge
would show it only to a status refresh taken in that cycle. Each core
reset of the ``test=dfi_clock`` sweep is therefore held for 16 ``cfg_clk``
cycles, longer than a refresh, so the refresh handshake waits in the same
state at every release and the refreshes that follow fall in the same
cycles. Every step starts at the same phase of the three clocks, and the
acknowledge moves by at most one core cycle a step. The 48 steps cover 45
core cycles, so a refresh meets every cycle after the acknowledge for any
refresh period up to 9 ``cfg_clk`` cycles. That includes every period that
the snapshot age of at most 9 ``cfg_clk`` cycles in section 4 allows.

The project's Gray pointer check repeats every run of the testbench and of
the three benches with assertions bound to both crossing FIFOs. Each step of
a sending pointer must change exactly one bit, a flush, clear or reset
apart. Each synchronized pointer must change at most one bit at an edge of
its receiving clock, unless the sending pointer stepped twice within one of
the three receiving cycles that feed that edge. That happens where the
sending clock is the faster one, and when the receiving clock was stopped
in test mode while the sending side ran on. The three receiving edges
after a flush or clear of the sending pointer are not judged, since the
receiving side does not use the pointer then.

The clock controllers have their own testbench, which checks two full-rate
pulses per capture and no pulse under 45% of the period across every mode
change, with ``shift_clk`` running and stopped. It runs on the RTL, on the
controllers' cells cut from the final netlist and on those cells with the
delays of each corner, each controller at PLL periods of 833.3 and
1,000 ps, and the dfi controller also at 937.5 and 750 ps. The square
slot's layout is not built for 750 ps, so its timed cuts leave that period
out. Its results are given in the LUGGER-WDP Clock Controller Results.

Each run powers up in one start mode. The testbench loads every flop of
the controller with a value drawn from the flop's RTL name and a start
seed, while both clocks are low, so the RTL and each netlist start from the
same state. It then drives the pins and starts ``pll_clk`` at a random
point. It finds edge 1 of section 5 at the first stages of the
synchronizers, and ``clk_out`` must be known from edge 6. Each seed runs
from an unknown state and from eight drawn start states, which must give
``clk_out`` the same edges at the same times from edge 6 to the end of the
run. A copy of the controller with a third ``scan_en`` stage fails this
check. A formal proof (``make clock-controller-proof``, k-induction on two
copies of the controller RTL from unconstrained start states with free
pins and clocks) shows that all nine flops agree after edge 5, the PLL leg
from edge 6 and ``clk_out`` from edge 6 once ``shift_clk`` has been low,
that each leg passes whole pulses of its own clock, and the bounds of
section 5 for each start mode. The same proof fails on the copy with the
third stage.

Every run above, the extra benches included, is made at every speed grade,
with the periods of the grade. The configuration of the 10,667 MT/s grade
runs them at ``core_clk`` 0.8333 ns and ``dfi_clk`` 0.75 ns, and runs
``test=conflicts`` once more at 0.9375 ns. A stuck bit 4 of the address of
SC0's first metadata macro (mutant 16 of sign-off) passed every run at
0.75 ns, and that run fails it, as it does in the configurations of the
8,533 MT/s grades. The testbench places its
stimulus in core cycles of the period in use (``+period_ns``), and its
phases within a DFI cycle in parts of the ``dfi_clk`` period
(``+dfi_period_ns``, 0.9375 ns by default). ``FIGURE write_gbps`` takes the
DFI time at that period. The reads of one sub-channel in ``test=conflicts``
are 3 core cycles apart, or as far apart as the DFI issues the bursts of
that sub-channel where that is longer (4 cycles at 0.8333 ns), because each
read must meet the conditions of the latency bound. In eight more steps,
two reads of one macro 2 or 3 cycles apart are placed so that the second
finds the write buffer full with a sector for that macro behind it, and
ingress must wait exactly once in each step. The run prints the number of
such reads as ``FIGURE full_buffer_reads`` and fails when it is 0. A copy
of the testbench whose second read comes one core cycle late must fail that
check at both grades (``make ci-bench-bad``).

The testbench supports ``dfi_clk`` periods of 0.75 to 1.25 ns and
``core_clk`` periods of 0.8333 to 1.0 ns. Every run of the testbench and of
the three depth benches, and the Gray pointer check, are made at each pair
of the periods in the following table (``make bench-periods``), and the
scan shift and four-state reset benches on the final netlist of each slot
at the same pairs (``make netlist-periods``). CI runs the testbench at
0.75 and 1.25 ns with both ``core_clk`` periods. The clock controller
testbench supports PLL periods of 750 to 1,000 ps.

============================ ================================================
Clock                        Periods run
============================ ================================================
``core_clk``                 0.8333 and 1.0 ns
``dfi_clk``                  0.75, 0.8, 0.9375 and 1.25 ns
============================ ================================================

Every wait of the testbench that a check counts is placed in cycles of its
clock. The test pins change after a fall of ``cfg_clk``, a wait of up to
5 ns, and the DFI outputs sampled meanwhile are kept, so the capture window
of ``test=test_mode`` counts its ``dfi_clk`` edges from the pin change, and a
change of the DFI outputs before it fails. A copy of the clock controller
that passes its capture pair one edge late must fail ``test=test_mode`` at
0.75 and 0.9375 ns, and a copy of the write sequencer that spaces its
bursts one cycle wider at ``tphy_wrlat`` 4 must fail ``test=wrlat``
(``make bench-periods-bad``).
