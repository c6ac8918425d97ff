..
   ===========================================================================
   r35_counter_eco.rst        Saturating counters in metal alone
   ===========================================================================

==========================================
R35 Saturating counters in metal alone
==========================================

Release 1.4 makes the four status counters stop at 0xFFFF on the base
layers of release 1.3, with spare cells and new wiring alone. R35 is the
search for that patch: trials on R32's database, which has the base layers
of 1.3, on working trees on the way to commit ``773e79b``. Each trial ran
the change list through the stage ``12_metal_eco``, extracted the changed
layout with the flow's extraction and timed ``func`` at SS. Trials 43 and
45 were also judged by the sign-off command. Trial 45 is the change list
that ``773e79b`` commits, and its layout is the one that the flow of that
commit builds (``make eco``), equal in every DEF record.

How the patch was found
=======================

No tool computes a functional patch, so ``scripts/eco_patch.py`` compares
the two netlists itself. It reads the final netlist of the base layers and
the netlist of the shipped RTL, synthesized with the same script, and
evaluates the input of every count register in both over every count,
every step value (two bits, or five for LOST_COUNT) and a reset asserted
and not, with the registers matched by name. The functions differ in 10,
10, 9 and 744 of the 524,288 (or 4,194,304) samples, all of them samples
with a carry out of bit 15, as the specification's saturated sum requires.

Each counter of the base netlist is a ripple adder: a chain of AND, OR and
NOR gates carries into each bit, and each bit's register input is an
``OA211`` of the bit, the carry in, the complement of the carry out and the
reset term. The new function needs, at every bit, a term that is high on
the carry out, and the carry out arrives last, at about 1,050 ps of the
1,230 ps that a core cycle allows at SS.

The first trials forced every bit high with the carry out of bit 15 (one
inverted carry out per counter, and at each bit one cell joining it with
the bit's carry). That needs 18 cells a counter and put every bit behind
the end of the chain. Trial 1 placed 87 spares within 70 um and missed
setup by up to 835 ps, with slews up to 548 ps on the carry out nets, each
driven by one x1 gate to 15 loads across 60 um.

The patch that holds splits each counter:

* The bits from a split upward hold. A tree of NAND and NOR gates finds them
  all ones, from the registers' outputs, and one gate stops the carry where
  it enters the chain at the split while they are. The bits above then lose
  only that gate's delay, provided the tree arrives before the carry does.
* The bits below the split are forced high by the carry out, which is now
  the stopped chain net and the tree together, 300 to 500 ps earlier than
  the carry out of bit 15. A bit whose gate has an input off the chain takes
  the carry out there, in an OR that its reset term holds low in reset;
  any other bit's register input is joined with the carry out held low in
  reset. No added cell loads a net that the bits above read.

The script searches the chain nets at each split for the fewest loads to
move, checking each choice by the same evaluation, and keeps an inverter
on the old net where one gives the chain's complement, for a fast NAND or
NOR gate. Every cell then takes the nearest spare of a kind that gives its
function within 100 um, keeping one spare of each kind in each region of
the spare plan. Last, it applies the list to a copy of the base netlist and
compares every count register's input with the new netlist's again, over
the same samples; a list without one of its load moves fails this
comparison (``make eco-patch-check-bad``).

Nets of the base netlist that are reused are, for each counter: the chain
net at the split and its complement (``_14721_``/``_14722_``,
``_14678_``/``_14680_``, ``_14638_``/``_14639_``, ``_14568_``/``_14570_``),
the count registers' outputs above the split, the register inputs and the
off-chain gate inputs below it, and the reset term (``net2314``,
``net2315``) with its complement (``net2313``, ``net2321``). The change list
names each register output by its register.

Trials
======

The following table lists the trials that decided something. Slack is the
worst setup slack of the count registers at SS in ``func`` on the flow's
extraction, and the worst slew is that of a spare pin.

===== ======================================== ====== ============== ============ ========================================
Trial Structure                                Spares Worst slack    Worst slew   Outcome
===== ======================================== ====== ============== ============ ========================================
1     Every bit forced by the carry out of bit 87     -835 ps        548 ps       The carry out is too late and too widely
      15                                                                          loaded
3     Chain stopped at bits 8 to 10, every bit 91     -518 ps        361 ps       Bits above met; the held carry out drove
      below joined at its register input                                          four far loads from one x1 NOR
9     Fewest chain loads moved, an inverter    105    -97 ps         344 ps       Bits above met; low bits of LOST_COUNT
      kept on the old net for a fast gate                                         missed
17-25 Splits per counter at bits 5 to 9, trees 83-87  -31 to -220 ps about 340 ps The counter placed last missed: the
      placed before the bits below, counter                                       spares within 50 um run out
      order varied
26    Bits below take the carry out on a gate  85     -43 ps         --           Two counters met
      input off the chain
34    Also on gate inputs that the chain reads 93     -263 ps        --           The new loads slowed the chain for every
                                                                                  bit
43    Trial 26 with groups of four             84     +30 ps         438 ps at    Sign-off: equivalence, rtl and slack
                                                                     sign-off     passed; five pins over the 320 ps slew
                                                                                  limit, all fed by adder outputs 60 to 75
                                                                                  um away
45    No spare farther than 35 um from an      85     +10 ps         below 320 ps Sign-off: equivalence, frozen,
      adder output, or 70 um from an x1 cell,                                     electrical and slack passed
      that drives it
===== ======================================== ====== ============== ============ ========================================

Trial 45 stops the chain at bit 5 of TAG_MISMATCH_COUNT, bit 6 of
POISON_COUNT and LOST_COUNT and bit 8 of REFUSED_COUNT. Its sign-off
(``frozen``, ``equiv``, ``slack`` and ``electrical`` only) gave::

    PASS  equiv        6 of 6 items passed, 92 s
    PASS  frozen       7 of 7 items passed, 120 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        63 of 63 items passed, 145 s
    figures: period_ns=1 setup_slack_ns=0.024476 hold_slack_ns=0.003663

Cells by kind
=============

The following table compares the cells that the change takes by kind with
the spares in reach of the count registers, by Manhattan distance from the
nearest of the 64 registers, which lie in 21.4 x 14.3 um at the south edge.
An OR is an AO22 with two inputs high, or a NOR and an inverter of one
island; an AOI22 or an OAI22 serves as a NAND or a NOR.

====== ========= ============ ============= ====== ==================================================
Kind   In design Within 50 um Within 100 um Taken  Use in the change
====== ========= ============ ============= ====== ==================================================
nand   84        20           40            11     Trees, chain gates, carry outs
nor    84        18           41            25     Trees, chain gates, carry outs held in reset, ORs
aoi    42        9            20            10     As NAND or NOR
oai    42        9            21            8      As NAND or NOR
xor    42        9            21            8      OR where the two inputs are never high together
mux    42        10           20            12     OR, and AND of a net with the inverted carry out
inv    126       28           62            11     Carry outs, tree polarity, the NOR of an OR
buf    42        9            20            0      --
flop   84        19           41            0      --
====== ========= ============ ============= ====== ==================================================

The change takes 74 two-input cells and 11 inverters. Within 50 um of the
registers there are 75 two-input spares, so the change takes nearly all of
them and reaches islands up to 75 um away, in the dfi strip and the next
row of the core grid. Every region still keeps one spare of each kind.
Spares left afterwards, by region, are in the run record of the release,
R36.

What the next base would change
===============================

Had the spares within 50 um been fewer, the change would have missed: the
trials that spent them in another order missed by 20 to 130 ps. The spare
plan of a next base would put one island beside each status counter group,
at the ``cmd`` and ``reg`` pin islands' spacing, and give the islands of
the core grid near the command ingress a second NOR2 and a second AO22,
the kinds that this change ran short of first.
