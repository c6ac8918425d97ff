..
   ===========================================================================
   r34_release_1_3.rst        Clean rebuild and release 1.3
   ===========================================================================

=======================================
R34 Clean rebuild and release 1.3
=======================================

Commit ``690bffb`` was cloned into a new folder outside the work tree, with
``build/`` a link to an empty folder, and ``make signoff`` rebuilt the
design from synthesis to GDS with 8 threads, wrote the views, ran the whole
sign-off and the project's own checks, and then the metal-only ECO
rehearsal with its own sign-off. The synthesis and layout stages, from
synthesis to the final database, took 405 s. The GDS equals that of R32 in every record but its time stamps, so
the ``record`` check compares the figures with those recorded from R32 and
passes, and the ``rebuilt`` check finds the new abstract equal to the
committed one, which release 1.2 released. The lock has no locked copy
beside that folder, so sign-off took it as not applicable there; in the
work tree ``signoff lock`` gave ``LOCK PASS``. The sign-off command ended
as follows::

    PASS  gatesim      24 of 24 items passed, 512 s
    PASS  mutants      2 of 2 items passed, 518 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The project's own checks ended with ``signoff-scripts: 20 passed, 1 open,
0 failed``. The open check is ``clock-duty``, which stands in
``signoff/pending`` (42.98% on ``core_clk`` and 44.35% on ``dfi_clk`` at SS
against 45%). The new checks of this release, the spare cells and the duty
cycle split, passed, and the bad inputs of every check failed as they must.

The rehearsal then rebuilt R33 from the change list (3 edits, 7 nets
routed again, 3 s), the spare check and its bad input behaved as in R33,
and the ECO's own sign-off passed with its recorded figures::

    PASS  frozen       9 of 9 items passed, 160 s
            note: logic: frozen.except allows 1 changes
            note: clock_tree: frozen.except allows 1 changes
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp_eco: 30 passed; not applicable: lock, antenna, levels, faults

The make target ended with ``== signoff passed`` after 1,968 s.

Worst paths
===========

The following table gives the worst setup and hold path of each mode and
corner at sign-off, with 5% derate and extracted parasitics. Capture equals
``func``, since the same clocks reach the same registers.

======== ====== ====== ========= ====================== ==================================================
Mode     Corner Check  Slack     From                   To
======== ====== ====== ========= ====================== ==================================================
func     SS     setup  +92.4 ps  ``sec_index[5]``       ``u_ingress.busy_group[7]``
func     SS     hold   +28.5 ps  ``u_sequencer_1``      ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
func     FF     setup  +284.1 ps ``sec_index[5]``       ``u_ingress.busy_group[7]``
func     FF     hold   +4.4 ps   ``sec_data[214]``      ``u_ingress.skid_data[214]``
shift    SS     setup  +220.7 ps ``dfi_rst_n``          ``u_sequencer_0.dfi_wrdata[79]``
shift    SS     hold   +28.5 ps  ``u_sequencer_1``      ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
shift    FF     setup  +570.1 ps ``dfi_rst_n``          ``u_sequencer_0.dfi_wrdata[79]``
shift    FF     hold   +9.9 ps   ``u_sequencer_1``      ``u_sequencer_1.dfi_wrdata[72]`` scan input
                                 ``.dfi_wrdata[65]``
capture  SS     setup  +92.4 ps  ``sec_index[5]``       ``u_ingress.busy_group[7]``
capture  SS     hold   +28.5 ps  ``u_sequencer_1``      ``u_sequencer_1.dfi_wrdata[33]`` scan input
                                 ``.dfi_wrdata[23]``
capture  FF     setup  +284.1 ps ``sec_index[5]``       ``u_ingress.busy_group[7]``
capture  FF     hold   +4.4 ps   ``sec_data[214]``      ``u_ingress.skid_data[214]``
======== ====== ====== ========= ====================== ==================================================

The binding setup path is the ``sec_index`` input through the slot valid
lookup to the registered ``sec_ready`` state, whose budget counts from the
mean arrival at the port registers (DR-18). The binding hold path is a
``sec_data`` input to the skid register, padded by hold cells. In ``shift``
the setup path starts at ``dfi_rst_n``, which the tester holds, and the hold
paths are scan hops in the dfi strip.

Release
=======

``signoff run signoff/lugger_wdp.toml --release`` on that build then held
every check to the release bars and passed::

    PASS  ir           2 of 2 items passed, 613 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The same release run in the work tree, on R32's build of the same flow,
where the locked copy lies beside the project, compared the lock too::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS lugger_wdp: 30 passed; not applicable: frozen, antenna, levels, faults

Placement
=========

The placement picture of R32 (``runs/r32_cells.png``) shows the units, the
pin groups and the 42 spare islands outlined in white.

.. image:: r32_cells.png
   :width: 300
   :alt: Cells of run R32 by unit, with the spare islands and the pin groups
