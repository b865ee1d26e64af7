.. ===========================================================================
.. README.rst -- release 1.1's functional ECO, kept for reference
.. ===========================================================================

==================================
Release 1.1 Functional ECO Sources
==================================

These files are release 1.1's functional ECO (run E1 on layout R16): the
RTL patch that adds the DMA return check, its two fault patches, the make
include with the ECO's targets, the ECO and timing scripts, the scripts that
derive and describe the netlist edit, and release 1.1's sign-off
configuration. Each file stands at the path below this folder that it has
at release 1.1's commit ``9baed8a``, and equals the file there.

They run only at that commit. ``make release-layout RELEASE=1.1`` checks the
commit out in a worktree under ``build/`` and runs the ECO there, and
Picabo-TXS Release 1.1 records how it was signed off. Neither the mainline's
build nor its CI reads this folder, since the mainline's RTL holds the
return check and its layout is placed afresh.
