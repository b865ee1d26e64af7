.. ===========================================================================
.. release-1.0.rst -- release 1.0 of the block
.. ===========================================================================

==========================
Picabo-TXS Release 1.0
==========================

1. Release
==========

Release 1.0 is the commit that the README names as such, the one that
adds this record's last edit. It holds the RTL frozen at six paths (commit
5718070), the layout flow of layout run R16 (commit ``da3c88e``), the scan
check of commit ``1c5e32d``, the bench of commit ``0d7289f`` and the
records of the sign-off. Every target of the specification is met on R16,
and the README's table gives each with its figure and run.

Two earlier states had been named release 1.0: layout run R12 (commit
``d95515b``) and then layout run R13 (commit ``57390ec``). Section 5 gives
why each was replaced. R16 has R13's pins, outline, power grid, M7
reservation and scan chains, so the chip sees the same abstract, and its
timing views differ within the figures of Picabo-TXS Hand-off Views,
section 7.

2. Rebuild from a clean clone
=============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
``da3c88e`` with an empty build folder, on 8 cores, in 100 minutes. It
synthesized the RTL, ran the layout flow to the routed database and the
merged GDS, ran the whole sign-off command (run F8), the project's own
checks, the floorplan check and the correlation of the layout estimates
with that sign-off. The sign-off command ended with the line below.

::

   SIGNOFF PASS picabo_txs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The floorplan check, the layer RC correlation and the stage-margin check
passed. The own scan check failed on a tracer limitation (Picabo-TXS
Sign-off Run on R16, section 2), so the target ended with that failure.
After commit ``1c5e32d``, ``make checks`` passed on the same layout in the
same clone.

The clone's results were compared with layout run R16, made in the work
tree from the same commit before the clone existed.

.. table::

   ==============================  =================================  =======
   Result                          Clean clone against R16            Outcome
   ==============================  =================================  =======
   Synthesized netlist             same file (MD5 085d14f7b97d...)    equal
   Final database                  same file (MD5 f70777d3c05f...)    equal
   Final DEF                       same file (MD5 bbe94dd4e411...)    equal
   Final GDS                       bytes differ; KLayout's layout     equal
                                   comparison finds all 230 cells
                                   and their shapes equal
   ==============================  =================================  =======

The same layout comparison between R13's GDS and R16's reports a
difference, so it can fail. The README's figures are F8's, so its
comparison with the README is one of the same numbers: setup +112.8 ps,
hold +11.2 ps, IR drop 1.09%, 96.8 mW, 59,471 um2 of die, 28 of 30 and 20
of 20 mutants caught, 100% coverage, and the layer RC correlation (1.26%
and 2.45% on the arrival). ``make handoff`` on R16 in the work tree passed,
with every Liberty arc within 1 ps of the block.

3. Release bars
===============

``signoff run signoff/picabo_txs.toml --release`` ran as run F9 in the same
clone on the same layout, at commit ``d547c43`` (F8's record added), with 8
cores, in 100 minutes. It passed.

::

   SIGNOFF PASS picabo_txs: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars the record check also runs, and it found the
figures of F8's record within their tolerances (19 of 19 items). Every
figure of F9 equals F8's but the bench's simulation time. The shared timing
audit of the ``func`` mode at SS ran for 71 minutes, within the doubled
time-out of 120 minutes.

4. Open at the release
======================

Nothing is listed as pending in the sign-off configuration. The weaknesses
below are known and stand in the records named.

- Two mutants survive the bench (28 of 30 and 20 of 20 caught): 7, whose
  proof gave no answer, and 28, which changes only an order between queues
  that the specification leaves to timing.
- Every figure that involves an SRAM rests on the fakerams' typical-only
  views or on the specification's macro power, and is an estimate.
- The stage margins hold on R16, but the clock tree's setup optimism
  ranged from 75 to 337 ps over the trial layouts (Picabo-TXS Layer RC and
  Stage Margins, section 7.5), up to 262 ps at SRAM write data wherever
  more hold buffers went there. A flow change that adds such buffers needs
  the margins measured again.

5. Earlier states
=================

On R13 the whole sign-off run F6 (``make signoff`` in a clean clone of
``3bb3248``, 116 minutes) passed with 29 checks, and its rebuild matched
R13 bit for bit. The run with the release bars, F7 (at ``e9ee347``, 92
minutes), passed with 30. But the stage-margin check of ``make signoff``
missed on R13 at one SGE write-data pin, 29 ps of global-route hold
optimism against a 14 ps margin, where the hold ECO's buffer on two
sibling SRAM pins had sped up the third. R13's global route also left one
gcell edge over the derated capacity by one track, which its records first
gave as no overflow. R16 removes both (Picabo-TXS Sign-off Run on R16), so
the release moved to it.

On R12 the whole sign-off run F4 (``make signoff`` in a clean clone of
``d95515b``, 98 minutes) passed, with 29 checks, and its rebuild matched
R12 bit for bit. Its hand-off check missed at two APB inputs, and the run
with the release bars on it, F5, ended in SIGNOFF FAIL: the timing audit
of the ``func`` mode at SS, which the clocks, sdc, constrained and
exceptions checks share, had not finished when the tool's time-out of 60
minutes ended it, while a CI run and the equivalence jobs of the mutant
proofs ran beside it. Every other check passed with the release bars. The
configuration has doubled every tool's time-out since (``patience = 2``).
Beside F6 to F9 only short jobs ran, of a few minutes each (the hand-off
views, pictures, layout comparisons and scan checks).
