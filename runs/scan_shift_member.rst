Scan shift through the placed partition
=======================================

Sign-off does not trace the chains, so we shift a pattern through them ourselves. The netlist is
written from the placed database of ``siu_member`` in an OpenROAD session, simulated with Verilator
on cell models read from the typical Liberty of the three Vts (the RVT clock gate model of the
testbench stands in for every ``ICGx1``), and held in shift mode: ``scan_mode`` and ``scan_en`` at 1,
resets inactive, the scan clock on ``core_clk`` and ``rx_clk`` idle. Each chain gets a PRBS31 of
2 x (longest chain + 64) bits, and every bit that leaves ``scan_out[i]`` after the chain's listed
length is compared with the bit that entered. The inversion of a chain is counted in the netlist
(one per SDFH stage and one per inverter between stages), and the traced length must equal the
listed one.

The run used commit 45387df and the placed database and chain list of the clean-clone CI run at
24f3a03. The local partition build holds a byte-identical ``3_place.odb``, but its elaboration
hash no longer matches the RTL (the ``delay_unit`` change came after it), so its stamps are not
current::

  make scan-sim-member \
    SCAN_MEMBER_ODB=<clean clone>/build/flow/siu_member/results/asap7/siu_member/base/3_place.odb \
    SCAN_MEMBER_CHAINS=<clean clone>/build/flow/siu_member/reports/asap7/siu_member/base/scan_chains.txt

Results
-------

=====  ==========  ======  ======  =========  ==========  ======
chain  domain      length  traced  inversion  bits        result
=====  ==========  ======  ======  =========  ==========  ======
0      core_clk    2,558   2,558   no         2,688       PASS
1      core_clk    2,559   2,559   yes        2,687       PASS
2      core_clk    2,559   2,559   yes        2,687       PASS
3      rx_clk      1,448   1,448   no         3,798       PASS
=====  ==========  ======  ======  =========  ==========  ======

No inverter or buffer sits between stages, so every chain inverts by its length. The run took
73 s, of which 69 s is the Verilator build of 45,708 instances with four jobs at ``-O0``, and the
5,246 shift cycles take under a second::

  build 69 s, shift 0 s, total 73 s
  4 passed, 0 failed

Failing cases
-------------

``SCAN_BREAK`` spoils stage 1,279 of chain 1 (``u_pattern_table/g_entry[3].g_map[5].value[4]``)
in a copy of the netlist under ``build/scan_shift``. Both cases fail, and make stops with an error:

=========================  =========================  ==========  ==================
case                       trace of chain 1           mismatches  summary
=========================  =========================  ==========  ==================
``cut`` (SI tied low)      stops after 1,279 stages   1,364       3 passed, 1 failed
``enable`` (SE tied low)   2,559 stages, as listed    1,342       3 passed, 1 failed
=========================  =========================  ==========  ==================

The ``enable`` case is found by the shift alone, because the connections of the chain are intact.
A missing database or chain list stops the check with ``0 passed, 1 failed`` and exit code 2.

Not checked
-----------

- Timing. The models have no delay, the clocks are ideal and the placed netlist has no clock tree,
  so hold on the shift paths is left to timing analysis.
- Capture, the ``scan_en`` transitions and the functional mode. Only shift is simulated.
- Unknown states. Verilator has two states, so an undriven SI reads as 0, not X. The random
  pattern still catches it, as the ``cut`` case shows.
- The reset synchronizer flops, which have no scan twin and stay outside the chains.
- The routed netlist and the top. The top's chains 2 to 33 run through the partitions, so the top
  needs either a shift register model of each partition built from its chain list or the eight
  partition netlists themselves.
