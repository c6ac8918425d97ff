..
   ===========================================================================
   interface.rst -- LUGGER-WDP ports, registers and ordering
   ===========================================================================

=====================================
LUGGER-WDP Interface
=====================================

1 Description
=============

``lugger_wdp`` is placed once per x24 LPDDR6 channel. Its west edge faces the
scheduler of the memory controller, which sends sectors, metadata and write
commands as three valid/ready streams on ``core_clk``. Its east edge abuts the
PHY and drives the DFI 5.1 write command and write data of both sub-channels
on ``dfi_clk``. The register port and the test controls are on the south
edge. The data formats, the pipeline and the derivations behind the numbers
below are given in the LUGGER-WDP Write-Data Packer specification, which this
document follows.

2 Ports
=======

2.1 Controller streams
----------------------

The following table lists the west-edge ports. All are on ``core_clk``, with
inputs sampled and outputs launched on its rising edge, and a budget of
450 ps of external delay in and out. The value in reset is the value while
``core_rst_n`` is low.

================== ==== ===== ======== =================================================
Port               Dir  Width In reset Meaning
================== ==== ===== ======== =================================================
``sec_valid``      in   1     --       A sector is offered
``sec_ready``      out  1     0        A sector offered in this cycle is taken
``sec_index``      in   8     --       Sub-channel (bit 7) and slot (bits 6:0)
``sec_data``       in   256   --       Sector, byte 0 in bits 7:0
``meta_valid``     in   1     --       A metadata word is offered
``meta_ready``     out  1     0        A metadata word offered in this cycle is taken
``meta_data``      in   30    --       Poison, sub-channel, tag, metadata
``cmd_valid``      in   1     --       A write command is offered
``cmd_ready``      out  1     0        A command offered in this cycle is taken
``cmd_data``       in   32    --       Write command
================== ==== ===== ======== =================================================

2.2 DFI write interface
-----------------------

The following table lists the east-edge ports, ``dfi0_`` in the north half
and ``dfi1_`` in the south half. All are outputs on ``dfi_clk``, launched from
a register next to the pin, with a budget of 380 ps of external delay counted
from the ``dfi_clk`` pin. Every output is 0 from the first ``dfi_clk`` edge
after ``dfi_rst_n`` falls, and at power-up from the fourth edge (section 7.2
of the LUGGER-WDP Integration Notes).

====================== ===== ======== =================================================
Port                   Width In reset Meaning
====================== ===== ======== =================================================
``dfiN_address``       56    0        Command phases, phase ``p`` in bits 7p+6:7p
``dfiN_cs``            8     0        Chip select, one bit per phase
``dfiN_wrdata``        96    0        Eight beats of 12 bits, beat ``p`` in bits 12p+11:12p
``dfiN_wrdata_en``     8     0        ``8'hFF`` in each of the three data cycles of a burst
====================== ===== ======== =================================================

2.3 Register port
-----------------

The following table lists the register port on the south edge. All ports are
on ``cfg_clk`` with a budget of 2.0 ns in and out.

================ ==== ===== ======== =================================================
Port             Dir  Width In reset Meaning
================ ==== ===== ======== =================================================
``reg_req``      in   1     --       Request, held until acknowledged
``reg_write``    in   1     --       1 for a write, 0 for a read
``reg_addr``     in   8     --       Byte address
``reg_wdata``    in   32    --       Write data
``reg_ack``      out  1     0        One-cycle acknowledge
``reg_rdata``    out  32    0        Read data, valid in the cycle of ``reg_ack``
================ ==== ===== ======== =================================================

2.4 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. The resets are
asserted asynchronously and released synchronously inside the block. The
test controls are static in functional operation.

================== ==== ===== ============ ==============================================
Port               Dir  Width Edge         Meaning
================== ==== ===== ============ ==============================================
``core_clk``       in   1     Southwest    Core clock, 1.000 ns
``dfi_clk``        in   1     East         DFI clock, 0.9375 ns, PHY PLL
``cfg_clk``        in   1     South        Register clock, 5.000 ns, always on
``shift_clk``      in   1     Southwest    Scan shift clock, 10.000 ns
``core_rst_n``     in   1     Southwest    Core domain reset, active low
``dfi_rst_n``      in   1     East         dfi domain reset, active low
``cfg_rst_n``      in   1     South        cfg domain reset, active low
``test_mode``      in   1     South        Test mode (shift and capture)
``scan_en``        in   1     South        Scan shift enable
``test_occ_core``  in   1     South        Capture pulses on ``core_clk``
``test_occ_dfi``   in   1     South        Capture pulses on ``dfi_clk``
``scan_in``        in   16    South        Chain inputs, on ``shift_clk``, 4.0 ns
``scan_out``       out  16    South        Chain outputs, on ``shift_clk``, 4.0 ns
================== ==== ===== ============ ==============================================

``scan_out`` is 0 in the RTL and carries the chains only in the scan netlist.
In functional operation ``test_mode``, ``scan_en``, ``test_occ_core`` and
``test_occ_dfi`` are 0. Section 3.4 gives the order in which the test
controls change.

3 Transfer rules
================

3.1 Valid and ready
-------------------

A stream transfer takes place at a rising edge of ``core_clk`` at which valid
and ready are both high. Every ready output is a register that does not
depend on valid in the same cycle, gated by the core reset so that it falls
in the cycle the reset asserts. While valid is high and ready is low, the
sender must hold valid and the data unchanged.

``sec_ready`` is low only while a sector waits in the input register for its
slot or for its macro (section 5.1) with the next sector in the skid register
behind it, or while the core is in reset or not yet restarted. It does not
depend on slot occupancy of the offered index. ``meta_ready`` is low only
while the metadata skid register is full, or the core is in reset or not yet
restarted.
``cmd_ready`` is high only while each command queue has at least two free
entries, counting the command in the input register (C0) as written, the
core is running and no mode change is in progress.

The core is running when it is out of reset, has loaded its configuration
and has completed the apply handshake with a dfi side that is out of reset.
The three ready outputs are low whenever the core is not running.

3.2 Register port
-----------------

A request is taken in each cycle in which ``reg_req`` is high and ``reg_ack``
is low. ``reg_ack`` is high in the next cycle, for that cycle only, and for a
read ``reg_rdata`` holds the register value in that cycle. ``reg_req`` is
still high in the acknowledge cycle and is ignored there. A requester that
keeps ``reg_req`` high in the cycle after ``reg_ack`` starts a new transfer,
so the port completes at most one transfer every two ``cfg_clk`` cycles. A
write takes effect in the acknowledge cycle. ``reg_rdata`` keeps the last
read value until the next read, and is 0 after a cfg reset.

3.3 DFI command and data
------------------------

A command is one DFI cycle with ``dfiN_cs = 8'b0000_0011``. Phase 0 carries
``{opcode[1:0], auto_precharge, bank[3:0]}`` and phase 1 carries
``{1'b0, column[5:0]}``. The opcode is ``2'b10`` for a write on one
sub-channel and ``2'b11`` for a shared pair write, which is sent on ``dfi0``
alone while ``dfi1_cs`` and ``dfi1_address`` stay 0. In every other cycle
``dfiN_cs`` and ``dfiN_address`` are 0.

A command on the pins in DFI cycle ``c`` is followed by its three data cycles
in ``c + W`` to ``c + W + 2``, where ``W`` is the applied ``tphy_wrlat``. Data
cycle ``k`` (0 to 2) carries beats ``8k`` to ``8k + 7`` of the burst, and
``dfiN_wrdata_en`` is ``8'hFF`` in exactly those cycles. ``dfiN_wrdata`` is 0
whenever ``dfiN_wrdata_en`` is 0. For a shared pair write both sub-channels
send their data cycles on the same DFI edges.

Two commands of one sub-channel are at least ``max(spacing, gap)`` DFI cycles
apart, where ``spacing`` is the burst spacing applied when the earlier
command was issued and ``gap`` is the issue gap of the earlier command.
Commands are sent in the order of their halves in the command stream, per
sub-channel. The two sub-channels are not ordered against each other in
normal mode.

3.4 Test modes
--------------

The test controls change only while ``shift_clk`` is low, in the order of
the following table. A PLL cycle is a cycle of ``core_clk`` or ``dfi_clk``,
and each count holds for the slower of the two. The clock controller
testbench and the ``test=test_mode`` run of the top-level testbench apply
this sequence.

==================== ========================== ===================================================
Step                 Pins                       Rule
==================== ========================== ===================================================
Enter test mode      ``test_mode`` rises        ``scan_en`` is low, and ``shift_clk`` is low or
                                                stopped. The PLL leg of each controller closes
                                                within 4 PLL cycles, and at most 4 more pulses
                                                reach the logic.
Shift                ``scan_en`` rises          Only after the PLL leg has closed, at least 4 PLL
                                                cycles after ``test_mode`` rose.
Capture              ``scan_en`` falls          A controller whose enable is set gives exactly two
                                                full-rate pulses, at the fourth and fifth PLL edges
                                                after the fall, or one edge later when the fall
                                                meets the synchronizer's sampling edge.
                                                ``scan_en`` stays low for at least 6 PLL cycles.
Leave test mode      ``test_mode`` and          Both fall together from shift. After a capture
                     ``scan_en`` fall           ``test_mode`` falls alone.
==================== ========================== ===================================================

``test_occ_core`` and ``test_occ_dfi`` are set at least 3 PLL cycles before
``scan_en`` falls and are held until the capture has ended. While
``test_mode`` is high the register port runs on ``shift_clk``, with its reset
synchronizer bypassed.

3.5 Latency
-----------

The following table gives the latencies that the controller counts, in
``core_clk`` cycles. The write latency assumes the conditions of section 7.2.

=================================================== =========================================
Path                                                Core cycles
=================================================== =========================================
Accepted sector to its slot valid for a command     2, and 1 more for each cycle that it waits
Registered command to its burst in the FIFO         6, or 7 when its read waits for the macro
Accepted command to its command phase on the DFI    at most 8, and 7 DFI cycles for the
                                                    crossing
=================================================== =========================================

The controller's budget from the registered command to the FIFO is 8 core
cycles, of which the pipeline uses 7 in the worst case.

4 Registers
===========

The following table gives every register field. Bits not listed read as 0
and ignore writes. Reads of addresses not listed return 0, and writes to
them are acknowledged and ignored. Writes to read-only registers are
acknowledged and ignored.

======= ==================== ======= ============ ==== ======= ============================================
Address Register             Bits    Field        Type Reset   Meaning
======= ==================== ======= ============ ==== ======= ============================================
0x00    CONTROL              0       efficiency   RW   0       Efficiency mode requested
0x04    TIMING               4:0     spacing      RW   3       Least DFI cycles between commands of one
                                                               sub-channel, written values below 3 stored as 3
0x04    TIMING               10:8    tphy_wrlat   RW   2       DFI cycles from command to first data cycle,
                                                               0 stored as 1, 5 to 7 stored as 4
0x08    STATUS               0       update       RO   --      A copy of CONTROL and TIMING to the core is
                                                               pending or not yet acknowledged
0x08    STATUS               1       efficiency   RO   0       Efficiency mode applied in the core
0x08    STATUS               2       running      RO   0       Core running, ready outputs enabled
0x0C    TAG_MISMATCH_COUNT   15:0    count        RO   0       Halves with a tag mismatch written to a
                                                               crossing FIFO, counted when written,
                                                               saturating at 0xFFFF
0x10    POISON_COUNT         15:0    count        RO   0       Poisoned halves written to a crossing FIFO,
                                                               counted when written, saturating at 0xFFFF
0x14    REFUSED_COUNT        15:0    count        RO   0       Single commands refused in efficiency mode,
                                                               saturating at 0xFFFF
0x18    LOST_COUNT           15:0    count        RO   0       Halves discarded by a dfi reset, saturating
                                                               at 0xFFFF
======= ==================== ======= ============ ==== ======= ============================================

CONTROL and TIMING are held in the cfg domain and reset by ``cfg_rst_n``.
Every write to either register sets STATUS bit 0 and sends both registers to
the core, which starts a mode change if they differ from its applied values.
STATUS bit 0 is also high while the core has no configuration loaded, as
after a core reset. It falls when the core has taken the copy, which is
before the core has drained and applied it. Bit 1 shows the efficiency mode
once it is applied. Bit 2 is high while the core is out of reset and both
sides have applied a configuration, and it stays high during a mode change.

STATUS bits 2 and 1 and the counters are a snapshot of core-domain values
that the register port refreshes continuously, so a read returns values at
most 9 ``cfg_clk`` cycles old, counted from the core edge that counts an
event to the ``cfg_clk`` edge that takes the read. After ``cfg_rst_n`` the
snapshot reads as 0 until the first refresh.

The counters are cleared by ``core_rst_n`` and saturate at 0xFFFF. In each
cycle a counter takes the sum of its count and the halves counted in that
cycle, limited to 0xFFFF. A count of 0xFFFE that takes both halves of a pair
in one cycle therefore becomes 0xFFFF, and LOST_COUNT stops at 0xFFFF when
the FIFO entries and halves in flight that one dfi reset discards would take
it past. Once at 0xFFFF a counter holds that value until the next
``core_rst_n``, and every later event is dropped. A half with both a tag
mismatch and poison adds one to each of the two counts. A refused half that
a dfi reset discards counts as lost and not as refused.

5 Requests that meet
====================

5.1 Normal operation
--------------------

The following table gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

=============================== ================================================================
Case                            Outcome
=============================== ================================================================
Sector for a slot still held    Accepted while the skid register has room. It waits in the input
                                register until the held sector has been read, and is written
                                from the cycle after that read. Every later sector waits behind
                                it, including sectors for the other sub-channel.
Command for a slot not yet      Accepted. The half waits at the head of its queue until the slot
written                         is valid and metadata is present, and later halves of that
                                sub-channel wait behind it. The sector and the command may be
                                sent in either order.
Metadata and its command        Free order, within the limit of section 7.2. A half pops the
                                oldest metadata entry of its sub-channel once one is present.
Two writes to one macro         A sector that meets a read of its macro goes to the write buffer,
                                and the next write to that macro moves the buffered write into
                                the macro.
Read whose row is in the write  The buffered write goes to the macro first and the read waits
buffer                          one cycle, so the read returns the new sector.
Read while the buffer is full   The buffered write goes to the macro, the new sector enters the
and a sector for the macro      buffer and the read waits one cycle. In the next cycle the read
arrives                         takes the macro, and a sector for that macro waits one cycle in
                                the input register. This needs three sectors for one macro in
                                consecutive cycles, and ``sec_ready`` then falls for one cycle
                                if another sector follows.
Metadata push and pop on one    The pop takes the macro. The push waits one cycle in the input
64x28 macro                     register.
Metadata push to a full queue   Waits in the input register until an entry is popped. Later
                                metadata for the other sub-channel waits behind it.
Pair halves                     Both halves enter their queues in the same cycle and each pops
                                the head of its own metadata queue.
=============================== ================================================================

5.2 Configuration
-----------------

A write to CONTROL or TIMING reaches a core that is out of reset within 6
``cfg_clk`` cycles of the edge that takes it.

The following table gives the outcome of register accesses that meet a mode
change or each other.

=============================== ================================================================
Case                            Outcome
=============================== ================================================================
Register write during a mode    Acknowledged and stored at once, then copied to the core. A
change                          change applies the values that the core holds when it raises its
                                apply request. A write that reaches the core during the drain
                                joins the change in progress, and a later one starts another
                                change after it. Writes in between merge.
Write of unchanged values       Acknowledged. The copy reaches the core, which starts no change,
                                so ``cmd_ready`` stays high.
Read of CONTROL or TIMING       Returns the stored register value, which may not yet be applied.
after a write
Read of STATUS during a change  Bit 0 is high until the core has taken the copy. Bit 2 stays high.
=============================== ================================================================

5.3 Efficiency-mode refusal
---------------------------

In efficiency mode a single (non-pair) command is refused. It is accepted on
the command stream like any command, passes through its queue as a discard
entry, waits at the head for its sector and metadata, pops the metadata,
frees the slot and adds one to REFUSED_COUNT. Nothing is sent on the DFI and
its tag is not compared. The controller must still send the command's sector
and metadata, or its sub-channel stops behind it.

In normal mode a pair command is sent as two independent single commands
with opcode ``2'b10``, one on each sub-channel. In efficiency mode a pair is
sent only when both halves are at the heads of their FIFOs and both
sub-channels' intervals have passed.

6 Resets
========

6.1 Each reset alone
--------------------

The following table gives what is seen at the ports during each reset and
in the first cycle after it ends. The reset ends at the rise of its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - During the reset
     - First cycle after the reset ends
   * - ``core_rst_n``
     - ``sec_ready``, ``meta_ready`` and ``cmd_ready`` fall in the cycle of
       the assertion. Sectors, metadata, commands and counters are cleared.
       The DFI goes on sending the complete entries already in its FIFOs.
       Register accesses complete. STATUS and the counters keep the last
       snapshot until the core answers a refresh after its reset, and then
       show the core not running and the counters at 0.
     - The three ready outputs are still low. They rise only after the core
       has loaded its configuration from the cfg domain and completed the
       apply handshake, and a transfer offered before then waits. A register
       access completes normally.
   * - ``dfi_rst_n``
     - DFI outputs are 0 from the first ``dfi_clk`` edge, and a burst in
       progress is cut off. The core drops its three ready outputs within
       one ``dfi_clk`` and four ``core_clk`` cycles of the assertion. It
       discards its FIFO entries and every half in flight, the commands
       taken until then included, and counts them in LOST_COUNT.
     - DFI outputs are 0 until the apply handshake completes. The core's
       ready outputs are still low and rise once the core sees the dfi side
       up, and a transfer offered before then waits.
   * - ``cfg_rst_n``
     - ``reg_ack`` falls in the cycle of the assertion and no request is
       taken. The core and dfi sides run on with their applied
       configuration.
     - A request present in that cycle is taken at the third ``cfg_clk``
       edge after the rise of the pin, or the fourth when the rise meets an
       edge, and acknowledged in the cycle after. CONTROL and TIMING read as
       their reset values. STATUS bits 2 and 1 and the counters read 0 until
       the first refresh, and bit 0 follows the writes.

After a cfg reset alone the registers and the applied configuration can
differ. The block keeps running with the values applied before the reset
until CONTROL or TIMING is written again, and STATUS bit 1 shows the
efficiency mode in use. After every core reset the register port sends the
current register values to the core, so the core restarts with the
registers as they read. The restart takes the values of the first copy
that the core takes after its reset ends, and that copy carries every
CONTROL or TIMING write taken up to the ``cfg_clk`` edge at which the
register port starts it. When a cfg reset meets that copy, the restart
takes the values from before the cfg reset if the copy started before the
cfg reset asserted, and the defaults otherwise.

A half discarded by a dfi reset is not sent again. LOST_COUNT counts every
half that does not reach the PHY whole: the halves in the core's queues and
packers, the FIFO entries not yet issued, and each issued burst whose last
data cycle had not ended when ``dfi_rst_n`` fell. A burst whose three data
cycles ended before the fall is whole and is not counted.

6.2 Lengths and order
---------------------

At power-up all three resets must be asserted together. The minimum lengths
are 8 ``core_clk`` cycles for ``core_rst_n``, 8 ``dfi_clk`` cycles for
``dfi_rst_n`` and 4 ``cfg_clk`` cycles for ``cfg_rst_n``, with each clock
running. After power-up each reset can be asserted alone, or with any other,
in any cycle. The PHY must not take ``dfi0_`` or ``dfi1_`` data as a burst
while ``dfi_rst_n`` is low.

7 Integration constraints
=========================

7.1 Write latency
-----------------

The block's range of ``tphy_wrlat`` is 1 to 4 DFI cycles, and the PHY's value
must lie in it. A burst is copied into one of two burst registers in the
cycle after its command is issued and is read out for its three data cycles,
the last in the cycle before its third data cycle reaches the pins. With one
command every 3 cycles at least, the same register is copied again 6 cycles
after its previous copy. That is later than its last read, 1 + W cycles after
the copy, only while ``W + 2 <= 6``, so two registers cover ``W`` up to 4.
In general ``ceil((W + 2) / 3)`` burst registers are needed. ``W = 0`` is not
possible, because the first data cycle would be read before the copy. A
value of 5 would leave a burst register overwritten while it is still sent,
or the throughput would fall to 19.5 GB/s.

7.2 Controller rules
--------------------

The controller must observe the following rules, because the block does not
check them.

* A sector may be sent to a slot still held only when every command sent
  before it already has its sector sent, and every command whose sector is
  sent after it must be sent after the command that reads the held sector.
  Otherwise a command waiting for a sector behind the held one blocks the
  read that would free the slot, and ingress stops for good.
* The metadata of one sub-channel may run at most 128 words ahead of the
  command halves of that sub-channel that have been accepted.
* Every command must be followed by its sector and metadata, in any order.
* Each sub-channel receives its metadata in the order of its command halves.
* ``FIGURE ingress_sectors_per_cycle`` reaches 1.0 only for sectors offered
  to free slots, without three in consecutive cycles for one 64x256 macro
  while that macro is read.
* The write-latency bound of 8 core cycles holds for a command that finds
  its sector and metadata present, its queue and packer free and its FIFO
  with space, whatever the order of the sectors (section 3.1 of the
  specification). A controller meets those conditions when it sends the
  commands of one sub-channel at least 3 core cycles apart and no faster
  than that sub-channel issues them on the DFI (its spacing, or the larger
  gap of a command), each command 3 core cycles or more after its sector
  and metadata, and when no sector ahead of its sector waits for a held
  slot and no metadata ahead of its metadata waits for a full queue.
