.. ===========================================================================
.. README.rst -- table of implementation runs
.. ===========================================================================

=====================
Picabo-TXS Run Record
=====================

1. Runs
=======

Every run that decided something is listed below, in order. Slacks are at
the slow corner in the ``func`` mode, in ps, with 5% OCV and the specified
uncertainty. A run's own record gives the paths, the cause and the fix.

.. table::

   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   Run   Commit      Stage      WNS (ps)  TNS (ns)   Hold      Overflow  DRC    Area (um2)  Record
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
   ====  ==========  =========  ========  =========  ========  ========  =====  ==========  ======
