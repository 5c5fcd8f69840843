.. ============================================================================
.. equivalence_parameters.rst : reference built at the wrong STAT_COUNT
.. ============================================================================

==================================================
Run record: equivalence at other STAT_COUNT values
==================================================

1. Cause
========

Equivalence checking passed on the placed netlist at ``STAT_COUNT`` 8 and
failed at 12 and 17. The first difference was at ``apb_prdata[12]``, and 498
registers had no partner, among them the rank registers of statistics 8 to
16. The reference had been elaborated at the RTL's default of 8, while the
netlist was built at the value given to make.

2. Fix
======

The equivalence run now takes the top's parameters as the netlist was built,
and make passes ``STAT_COUNT``. The checker's verdicts before and after are
kept in ``tools/logs/equivalence.txt``.

3. Result
=========

The table below gives the verdict on the netlist of global placement.

=========== ================== ==================
STAT_COUNT  Before             After
=========== ================== ==================
8           equivalent         equivalent
12          not equivalent     equivalent
17          not equivalent     equivalent
=========== ================== ==================

Sign-off's own equivalence and RTL checks elaborate design.json at the RTL
default, so a ``STAT_COUNT`` other than 8 has to become the RTL's default
before sign-off.
