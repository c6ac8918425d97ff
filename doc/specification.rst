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

The block is one flat level, ``lugger_wdp``, of about 50,000 placed cells and
eight SRAM macros in the ASAP7 kit. Its throughput is two bursts every three
DFI cycles (22.76 GB/s at 8,533 MT/s), and its ingress accepts one sector per
core cycle.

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

3.1 Pipeline
------------

A command passes through the stages in the following table, one core cycle
each. A stage takes its inputs from registers of the stage before.

===== ==========================================================================
Stage Action
===== ==========================================================================
C0    Command input register at the west edge
C1    Sub-channel split, refusal decision, command queue write
C2    Queue head check (slot valid, metadata present), SRAM read request
C3    SRAM access, read register at the macro pins (sector, metadata, poison)
C4    Tag compare and ECC encode into the packer register
C5    FIFO entry write and write pointer update
===== ==========================================================================

The packer of a sub-channel starts at most one command every two core cycles.
A finished burst waits in the packer register until its crossing FIFO has a
free entry. FIFO space is checked at C5.

The write latency from the registered command (C0) to its burst in the
crossing FIFO (C5) is 5 core cycles when the sector and metadata are present,
the FIFO has space and the macro is free. The controller's budget is 8.

A read waits one cycle in each cycle in which its macro's write buffer holds
the read's row, or is full while another sector for the same macro arrives.
The first case costs one cycle. The second lasts only while sectors for that
one macro arrive in consecutive cycles, and each of them needs a free slot of
the macro, so it is bounded by the 63 other slots of the macro. The budget of
8 therefore holds when no more than two sectors for the read's macro arrive
back to back during the read. The stated worst case, with the sector and
metadata present and FIFO space free, is 5 + 1 + 63 = 69 core cycles, reached
only when the controller writes 63 sectors in a row to one macro.

3.2 Ingress and staging
-----------------------

The sector input register is followed by a skid register, because
``sec_ready`` is registered. A sector waits in the input register while its
slot still holds a sector that has not been read. ``sec_ready`` is low in
a cycle only when the skid register is full, or the core domain is in reset
or not yet restarted.

Each 64x256 macro has a one-entry write buffer. In each cycle the macro is
given to one access, as the following table shows.

============ ============= ============ =================================================
Read request New write     Buffer full  Macro access and buffer
============ ============= ============ =================================================
no           no            no           none
no           no            yes          buffered write to the macro
no           yes           no           new write to the macro
no           yes           yes          buffered write to the macro, new write to the buffer
yes          no            no           read
yes          no            yes          read; the buffer holds
yes          yes           no           read; new write to the buffer
yes          yes           yes          buffered write to the macro, new write to the buffer, read waits
============ ============= ============ =================================================

A read whose row is held in the write buffer is never given the macro while
the buffer holds it: the buffered write goes to the macro in that cycle (a new
write for the same macro then enters the buffer) and the read waits. So a read
always finds its sector in the macro.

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
entry.

3.4 Command ingress and refusal
-------------------------------

The command input register (C0) is followed by a 4-entry queue for each
sub-channel. A pair command writes a half into each queue in the same cycle.
``cmd_ready`` is registered and is high only when each queue has at least two
free entries, the core is running, and no mode change is in progress.

In efficiency mode a single (non-pair) command is refused. It still passes
through its queue as a discard entry, waits at the head for its sector and
metadata like any command, pops its metadata, frees its slot, writes nothing
to the FIFO and adds one to the refused count. Its tag is not compared.

A half whose tag differs from its metadata's tag adds one to the tag mismatch
count, and a half whose metadata has the poison bit adds one to the poison
count. Both are sent with the uncorrectable code.

3.5 Crossing FIFO
-----------------

Each sub-channel has a crossing FIFO of ``FIFO_DEPTH`` entries (4 to 6) from
``core_clk`` to ``dfi_clk``. An entry holds the 288-bit burst and the command
fields pair, bank, column, auto-precharge and gap. The storage is written in
the core domain and read as held data qualified by the synchronized write
pointer.

The pointers count through a cyclic Gray code of ``2 x FIFO_DEPTH`` codes,
taken from the middle of the 4-bit reflected Gray code: codes ``g(i) = i XOR
(i >> 1)`` for ``i`` from ``8 - FIFO_DEPTH`` to ``7 + FIFO_DEPTH``. Every
step, the wrap included, changes one bit. Each pointer crosses through a
two-stage synchronizer. The FIFO is empty when the pointers are equal, and
full when they are ``FIFO_DEPTH`` steps apart.

3.6 Write sequencer and issue
-----------------------------

The sequencer keeps the command fields of its FIFO head in a head register,
which reloads one cycle after each pop. Per sub-channel counters enforce the
interval between commands of that sub-channel, which is the larger of the
programmed burst spacing (3 DFI cycles or more) and the command's issue gap.
Each counter's ready flag is registered.

In normal mode a sub-channel issues when its head is valid and its counter is
ready. A pair command in normal mode is issued as two independent commands.

In efficiency mode the issue control issues only when both heads are valid,
both are pair halves and both counters are ready. It then sends one shared
command on ``dfi0`` (opcode ``2'b11``, fields of SC0's half), pops both FIFOs
and starts both bursts on the same DFI edge.

A command issued in DFI cycle ``t`` is on the DFI pins in cycle ``t + 1``.
Its burst is copied from the FIFO head into one of two burst registers in
cycle ``t + 1``, the read pointer advances, and the three data cycles are on
the pins in cycles ``t + 1 + W`` to ``t + 3 + W``, where ``W`` is
``tphy_wrlat``. A burst register is busy from its copy to its third data
cycle. With a minimum interval of 3 cycles, two burst registers cover ``W``
from 1 to 4.

3.7 Configuration and mode change
---------------------------------

The control and timing registers live in the cfg domain. They are copied to
the core domain by a four-phase handshake, and from the core domain to the
dfi domain by a second four-phase handshake, the apply handshake. A receiver
copies only on the rise of its synchronized request, and a sender starts no
new request until the acknowledge has fallen.

A change of the efficiency mode bit or of a timing field is controlled from
the core side. The core drops ``cmd_ready``, lets its queues and packers
drain, and waits until both FIFOs are empty. It then raises the apply request.
The dfi side waits until both burst registers are empty, sets each read pointer
to its synchronized write pointer, applies the new values and acknowledges.
The core applies its own copy on that acknowledge and raises ``cmd_ready``.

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

The pointers follow these rules.

============== ====================================================================
Event          Pointer action
============== ====================================================================
Core reset     Write pointer held, set to 0 only while ``dfi_up`` (synchronized) is low
Dfi reset      Read pointer held, set to 0 only while ``core_up`` (synchronized) is low
Dfi down       While the core sees ``dfi_up`` low and is out of reset, it writes nothing
               to the FIFO and sets its write pointer to the synchronized read pointer
Apply          The dfi side sets its read pointer to the synchronized write pointer
============== ====================================================================

A core reset alone clears staging, queues, packers, counters and the core
copies of the configuration. The dfi side goes on issuing the complete entries
in its FIFOs until the restart. The core then loads its configuration from the
cfg domain and runs the apply handshake, which discards the entries that the
dfi side has not issued (an unpaired efficiency-mode half among them).
``cmd_ready``, ``sec_ready`` and ``meta_ready`` rise after that handshake.

A dfi reset alone stops the DFI outputs, clears the head registers, burst
registers and dfi copies of the configuration. The core side sees ``dfi_up``
fall, drops its ready outputs, discards the FIFO contents by moving its write
pointer back, and marks every command half already in its queues and packers
as a discard entry, which passes through like a refused command without
writing the FIFO. Each discarded FIFO entry and each marked half adds one to
the lost count. The core then runs the apply handshake with its own copy of
the configuration, and raises its ready outputs once ``dfi_up`` is seen high.
Marking both sub-channels' halves keeps the pairs of efficiency mode aligned.

A cfg reset alone returns the registers to their defaults and leaves the core
and dfi copies unchanged. The register port sends the configuration to the
core whenever the core reports that its copy is not loaded, which is the case
after every core reset.

At power-up all three resets must be asserted together. The minimum lengths
are 8 cycles of ``core_clk`` for ``core_rst_n``, 8 cycles of ``dfi_clk`` for
``dfi_rst_n`` and 4 cycles of ``cfg_clk`` for ``cfg_rst_n``.

4 Registers
===========

The register port has an 8-bit byte address and 32-bit data. A request is
held until acknowledged. ``reg_ack`` is high for one cycle, one cycle after
the request is first seen, and read data is valid in that cycle. Reads of
unused addresses return 0, and writes to them or to read-only registers are
acknowledged and ignored.

======= =================== ==== ========== ==================================================
Address Name                Type Reset      Fields
======= =================== ==== ========== ==================================================
0x00    CONTROL             RW   0x00000000 [0] efficiency mode
0x04    TIMING              RW   0x00000203 [4:0] burst spacing (3 to 31), [10:8] tphy_wrlat (1 to 4)
0x08    STATUS              RO   --         [0] update in progress, [1] efficiency mode applied in the core, [2] core running
0x0C    TAG_MISMATCH_COUNT  RO   0          [15:0] halves sent with a tag mismatch
0x10    POISON_COUNT        RO   0          [15:0] halves sent poisoned
0x14    REFUSED_COUNT       RO   0          [15:0] single commands refused in efficiency mode
0x18    LOST_COUNT          RO   0          [15:0] halves discarded by a dfi reset
======= =================== ==== ========== ==================================================

A burst spacing written below 3 is stored as 3. A ``tphy_wrlat`` written as
0 is stored as 1, and one above 4 is stored as 4. Counters wrap at 2^16 and
are cleared by a core reset. The status registers are a snapshot that the
register port refreshes continuously from the core domain by a four-phase
handshake, so a read returns values at most about 8 cfg cycles old.

5 Clocks and test modes
=======================

The block has four mutually asynchronous clocks.

=============== ============================ ========= =====================================
Clock           Source and pin               Period    Domain
=============== ============================ ========= =====================================
``core_clk``    SoC fabric PLL, southwest    1.000 ns  Ingress, queues, packers, FIFO write
``dfi_clk``     PHY PLL, east edge centre    0.9375 ns FIFO read, sequencers, DFI outputs
``cfg_clk``     Always-on clock, south edge  5.000 ns  Register port
``shift_clk``   Test controller, southwest   10.000 ns Scan shift, cfg domain in capture
=============== ============================ ========= =====================================

Each fast domain has an on-chip clock controller with two legs joined by an
OR gate. The shift leg is a clock gate on ``shift_clk`` enabled by
``test_mode`` AND ``scan_en`` directly. The PLL leg is a clock gate on the
PLL clock, enabled while ``test_mode`` synchronized to the PLL clock is low,
and in test mode for exactly two pulses (launch and capture) counted from the
fall of ``scan_en`` synchronized to the PLL clock, when the controller's enable
(``test_occ_core`` or ``test_occ_dfi``) is set. ``scan_en`` and ``test_mode``
change only while ``shift_clk`` is low and the PLL leg is closed. The cfg
domain has a clock mux that selects ``shift_clk`` while ``test_mode`` is high.

============ ========== ========= ==================================================
Mode         test_mode  scan_en   Clocks on the flops
============ ========== ========= ==================================================
``func``     0          0         core_clk, dfi_clk, cfg_clk
``shift``    1          1         shift_clk on every scan flop
``capture``  1          0         core_clk and dfi_clk pulses, shift_clk on the cfg domain
============ ========== ========= ==================================================
