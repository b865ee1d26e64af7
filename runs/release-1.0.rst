.. ===========================================================================
.. release-1.0.rst -- release 1.0 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.0
==========================

1. Release
==========

Release 1.1 (layout R16, Picabo-TXS Release 1.1) replaces this release.

Release 1.0 is the commit that adds this record's last edit before that
replacement, ``57390ec``. It holds the RTL frozen at six paths (commit
5718070), the layout flow of layout run R13 (commit ``3bb3248``), the bench
of commit ``0d7289f`` and the records of the sign-off. Every target of the
specification is met on R13, and the README's table gives each with its
figure and run.

An earlier state, layout run R12 (commit ``d95515b``), had been named
release 1.0 first. Its hand-off check missed at two APB inputs, and its run
with the release bars ended on a time-out (section 5), so the release moved
to R13.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``3bb3248`` with an empty build folder, on 8 cores, in 116 minutes. It
synthesized the RTL, ran the layout flow to the routed, hold-repaired
database and the merged GDS, ran the whole sign-off command (run F6), the
project's own checks, the floorplan check and the correlation of the layout
estimates with that sign-off. The sign-off command ended with the line
below.

::

   SIGNOFF PASS picabo_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks, the floorplan check and the layer RC correlation passed.
The stage-margin check failed on one end (Picabo-TXS Layer RC and Stage
Margins, section 7.4), so the target ended with that failure.

The clone's results were compared with layout run R13, made in the working
tree from the same commit before the clone existed.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against R13            Outcome
   ==============================  =================================  =======
   Synthesized netlist             same file (MD5 085d14f7b97d...)    equal
   Final database                  same file (MD5 a4c674369e54...)    equal
   Final DEF                       same file (MD5 2119bcae379f...)    equal
   Final GDS                       bytes differ; KLayout's layout     equal
                                   comparison finds all 232 cells
                                   and their shapes equal
   ==============================  =================================  =======

The same layout comparison between R12's GDS and R13's reports a
difference, so it can fail. The README's figures are F6's, so its
comparison with the README is one of the same numbers: setup +96.8 ps, hold
+10.7 ps, IR drop 1.05%, 96.8 mW, 59,471 um2 of die, 28 of 30 and 20 of 20
mutants caught, 100% coverage, and the layer RC correlation (1.13% and
1.79% on the arrival). ``make handoff`` on R13 in the working tree passed,
with every Liberty arc within 1 ps of the block.

3. Release bars
===============

``signoff run signoff/picabo_txs.toml --release`` ran as run F7 in the same
clone on the same layout, at commit ``e9ee347`` (F6's record added), with 8
cores, in 92 minutes. It passed.

::

   SIGNOFF PASS picabo_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars the record check also runs, and it found the 17
figures of F6's record within their tolerances. Every figure of F7 equals
F6's.

4. Open at the release
======================

Nothing is listed as pending in the sign-off configuration. The weaknesses
below are known and stand in the records named.

- The stage-margin check fails on one end of R13, where the hold ECO's
  buffer on two sibling SRAM pins sped up the third and the check charges
  that to the global route (29 ps against its 14 ps margin). ``make
  signoff`` therefore ends with that failure, although the end passes at
  sign-off.
- Two mutants survive the bench (28 of 30 and 20 of 20 caught): 7, whose
  proof gave no answer, and 28, which changes only an order between queues
  that the specification leaves to timing.
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's macro power, and is an estimate.
- Found after the release: R13's global route left one gcell edge over the
  derated capacity by one track, which the records of this release gave
  as no overflow (Picabo-TXS Sign-off Run on R13, section 1).

5. Earlier runs
===============

On R12 the whole sign-off run F4 (``make signoff`` in a clean clone of
``d95515b``, 98 minutes) passed, with 29 checks, and its rebuild matched
R12 bit for bit. The run with the release bars on it, F5, ended in SIGNOFF
FAIL: the timing audit of the ``func`` mode at SS, which the clocks, sdc,
constrained and exceptions checks share, had not finished when the tool's
time-out of 60 minutes ended it, while a CI run and the equivalence jobs of
the mutant proofs ran beside it. Every other check passed with the release
bars. The configuration has doubled every tool's time-out since
(``patience = 2``), and only short jobs of one or two threads ran beside F6
and F7.
