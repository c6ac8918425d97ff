..
   ===========================================================================
   r62_reset_crossing.rst     Resets that meet the crossing
   ===========================================================================

==================================
R62 Resets that meet the crossing
==================================

Release 3.0 broke the rules of the interface when a reset of one domain met
the restart, a handshake or a FIFO write of another domain. Five causes
were traced in its RTL:

- Each side cleared its FIFO pointer on the other side's status flag,
  which is up to three cycles old. A core reset that fell just after a dfi
  reset ended cleared the write pointer after the dfi side had copied it,
  and old halves went out again (RC-01, RC-02). A dfi reset just after a
  core reset cleared the read pointers while the core still held its write
  pointers, and LOST_COUNT counted halves that had been sent (RC-03).
- ``write_accept`` took the asynchronously asserted core reset, so a
  reset at a write edge could reach some pointer flops and not the entry
  select (RC-04).
- A core reset during the restart's apply set ``apply_config`` to the
  default while the dfi side was about to copy it. The dfi side
  acknowledged the withdrawn request, and the core took that acknowledge
  as its own (RC-05). The snapshot was cleared under a copy that the
  register port could still take (RC-06).
- The register port sent the restart's copy while the core was in reset,
  so a write taken later in the reset missed the restart (RC-07).
- An entry left the FIFO count when its burst was copied, while its data
  ran to W + 2 cycles later, so bursts that a dfi reset cut off were not
  counted (RC-08).

The fix is in commit ``e7611fe`` and section 3.8 of the specification.
No pointer is cleared on a stale view: the write pointer follows the read
pointer while the core sees the dfi side down, and the read pointer returns
to 0 only in a dfi reset while the core is down with no request up. The
FIFO takes no reset input. A retire pointer, which steps for each burst
whose last data cycle has left the pins, gives the lost count. The values
of each request are held without reset, the dfi side acknowledges only a
request that it still sees and returns ``apply_seen``, and the core's
acknowledges follow its requests through a core reset.

Runs
====

R62 ran the testbench in Verilator on release 3.0's RTL (``4f93460``) and
on the mended RTL, with the testbench and model of ``ef1d7ac``. The new
tests ran alone at four pairs of clock periods. The following table gives
the results.

======================= ====== =========== ================ ================ ================
Test                    Seed   1.0/0.9375  0.8333/0.9375    0.8333/0.75      0.8333/0.944
======================= ====== =========== ================ ================ ================
``crossing_dfi_core``   14     fail / pass fail / pass      fail / pass      fail / pass
``crossing_overlap``    15     fail / pass fail / pass      fail / pass      fail / pass
``crossing_core_dfi``   16     fail / pass fail / pass      fail / pass      fail / pass
``restart_apply``       17     pass / pass fail / pass      pass / pass      fail / pass
``restart_status``      18     fail / pass fail / pass      fail / pass      fail / pass
``restart_load``        19     fail / pass fail / pass      fail / pass      fail / pass
``cut_bursts``          20     fail / pass fail / pass      fail / pass      fail / pass
======================= ====== =========== ================ ================ ================

Each cell gives release 3.0 before the slash and the mended RTL after it.
``restart_apply`` meets its window only at the ``dfi_clk`` periods of the
report, 0.9375 and 0.944 ns. The first lines of the failures on release 3.0
were::

    dfi0 cycle 379: command 14ce with no write pending             (crossing_dfi_core, 1.0 ns)
    dfi0 cycle 13378: command 0859 with no write pending           (crossing_overlap, 0.8333 ns)
    dfi reset 0.0 ns after a core reset of 8 cycles: register 0x18 read 3, expected 0 to 0
    dfi0 cycle 643: burst of command 31 en 00 data 0..., expected en ff data 409d18...
    reads in a core reset, step 0: register 0x0c read 00000000 during the core reset, expected 00000007
    dfi0 cycle 1983: burst of command 171 en 00 data 0..., expected en ff data b43003...
    dfi reset 0.0 ns after a command, tphy_wrlat 1: register 0x18 read 20, expected 23 to 23

The sign-off bench allows twelve runs, so the new tests run in two chained
runs, ``test=crossing_dfi_core,crossing_overlap,crossing_core_dfi,cut_bursts
+seed=14`` and ``test=restart_apply,restart_status,restart_load +seed=17``,
whose first tests run exactly as they do alone. ``reset_gate`` joins
``resets`` and ``test_mode`` joins ``dfi_clock``. On release 3.0 both new
runs fail at all three grades, and ``resets,reset_gate``, ``reset_min`` and
``random`` fail on LOST_COUNT, which now counts the bursts cut off. On the
mended RTL all 36 runs of the three configurations pass, and at
``FIFO_DEPTH`` 4 and 5 the new tests pass at all four pairs of periods.

The FIFO unit bench (``make ci-fifo-split``) fails on release 3.0's FIFO at
depths 6, 5 and 4 and passes on the mended FIFO. At depth 6::

    written: 0 1 2 3 4 5 6 7 8 9 100 101 102 103 104 105 106 107 108 109 110 111
    read:    0 1 2 3 4 5 6 7 8 3 101 102 103 104 8 106 107 108 109 110 111 106

A first version of the mended RTL failed ``restart_apply`` at 0.8333 /
0.9375 ns: a burst left with the command fields of one entry and the data
of another. A request withdrawn after the dfi side had moved its read
pointers also dropped the load step, so issue resumed one cycle after the
pointer step, while the head register still showed the entry at the old
pointer. The load step now follows every pointer step, and the request
only decides the acknowledge and the copy of the values.

The throughput is unchanged, because the full flag still reads the read
pointer. The following table gives the workload figures of R62.

=================== ============== ============== ==============
Depth               1.0 / 0.9375   0.8333/0.9375  0.8333 / 0.75
=================== ============== ============== ==============
6                   22.756 GB/s    22.756 GB/s    28.444 GB/s
5                   22.756 GB/s    22.756 GB/s    28.444 GB/s
4                   22.756 GB/s    22.756 GB/s    28.444 GB/s
=================== ============== ============== ==============

The four-state check of the reset (``scripts/reset_x.sh``) passed on the
synthesized netlist of the mended RTL: every control output was known
after reset, ``cmd_ready`` first high at 50 ns.

What was not run in R62: the bench on netlists, coverage and mutants,
which the sign-off run of the release gives (R64), and the unit bench at
other clock ratios than 1.0 / 0.9375 ns.
