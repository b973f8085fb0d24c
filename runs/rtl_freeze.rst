RTL freeze
==========

The RTL is frozen at commit 28fd44d, the last commit that changed ``rtl/``. It holds the two
changes that the first clock trees and the size check called for:

- The gate over the whole pattern table was dropped, so that each table register has a single
  inferred gate (run 08 and the plan's scan and clocking section).
- The delay unit reads through one 340-bit read pair register in place of a four-word window,
  which took it from 8,348 to 5,200 cells and the top's own logic to 47,219 cells against the
  limit of 51,000 (plan, Size section).

Function checks at the freeze, from the clean-clone run of ``.ci/run`` at 32c47c6:

============================  ===============  ===============
check                         ``siu_member``   ``siu_top``
============================  ===============  ===============
bench runs                    11 of 11         11 of 11
lines covered                 100%             100%
branches covered              99.3%            99.7%
mutants caught, all           100%             90%
mutants caught, control       95%              80%
``FIGURE member_mbps``        111,999          111,999
============================  ===============  ===============

Coverage and mutants run in CI at both levels (``make ci``, step ``signoff-fast``). From here on
an RTL change needs a reason from a report, a review or a failing test, and this record names
each such change with its reason.

Changes after the freeze
------------------------

=========  ===================================================================================
commit     change and reason
=========  ===================================================================================
90c75e1    ``group_pace`` keeps ``lead``, ``occupancy`` and ``idle`` as packed arrays. Reason: the
           top's sign-off check ``rtl`` in run 14 paired 56 registers wrongly and left 35
           without a partner, because synthesis stored the unpacked arrays as merged 32-bit
           words under the RTL's register names. The old and new modules were proved equivalent
           (860 points). On the new RTL the top's ``signoff run --only
           lock,design,bench,coverage,mutants`` passes: bench 23 of 23 items, lines 100%,
           branches 99.7%, mutants 90% of all and 85% of control mutants (80% before). The
           top's ``rtl`` check on the synthesized netlist of run 18 passes every item but the
           stale pending row.
=========  ===================================================================================
