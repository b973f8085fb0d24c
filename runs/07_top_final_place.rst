Top placement on the final partition views
==========================================

This run placed the top with the partition views of run 06, the ``delay_unit`` change that
takes the index compare off the path of the late ``active_q`` register, and the setup pass
after detailed placement. Floorplan, pins and constraints are those of run 05.

Key lines::

  Clock gates: 103 before and 95 after the always-on bypass
  Scan swap: 15268 flops to SDFH, 95 clock gates on scan_en, 2 flops without a scan twin
  [INFO GPL-1001] Global placement finished at iteration 792
  [INFO GPL-1005] Routability final weighted congestion: 1.0233
  [INFO RSZ-0038] Inserted 217 buffers in 87 nets.
  Setup before repair: -43.6 ps
  [INFO RSZ-0094] Found 6 endpoints with setup violations.
  [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
  Setup after repair: 7.4 ps
  core_clk     setup          7.4          0.0        0
  core_clk     hold          10.1          0.0        0
  rx_clk7      setup        285.3          0.0        0
  rx_clk0      hold         197.7          0.0        0
  Gate endpoints: 0 unconstrained endpoints
  PASS  utilization: 7.4% of 158413 um2 free core, band 2% to 52%

Worst paths
-----------

Placement alone, read before detailed placement (-48.4 ps, TNS -112.9 ps, 6 endpoints), and
after the setup pass:

==========================================================  ======  ==========
family (slack in ps)                                        placed  after pass
==========================================================  ======  ==========
``u_host_if/host_out_data`` to ``host_out_data`` ports      -48.4   +23.1
``u_cfg_fanout/cfg_wdata`` to ``u_member7``                 -20.7   +17.1
``host_out_ready`` port to ``u_host_if``                    -17.9   +7.4
``u_cfg_fanout/cfg_wdata`` to ``u_member3``                 -3.0    +30.1
``u_delay_unit3/active_q`` inside its delay unit            +39.9   +38.2
``u_member_reset`` of member 3 to ``u_member3/core_rst_n``  +49.7   +45.0
==========================================================  ======  ==========

Every remaining family crosses the die or a port budget. The worst path after the pass is
``host_out_ready`` into ``u_host_if/beat_count[1]``: 490 ps of outside budget, a port buffer and
seven gates of the packet handshake (825.6 ps against 833.0 ps). The ``cfg_wdata`` paths run
from ``u_cfg_fanout`` by the west end to the pins of member 7 at the east end, about 750 um, into
a partition pin that keeps 400 ps of the period for itself.

``active_q`` of ``u_delay_unit3`` is still placed by its source in ``u_group_pace``, and four
buffers (307 ps) bring it back, but the index compare is off its path: it now drives the resync
gate, the fill select and the window enable buffers (799.4 ps, against 843.5 ps in run 05).

==========================  ===============  ==============  ===============
item                        run 03           run 05          this run
==========================  ===============  ==============  ===============
core_clk setup              -389.8 ps        -51.1 ps        +7.4 ps
core_clk TNS                -1,144,516 ps    -1,177.0 ps     0
failing endpoints           7,148            181             0
setup before the pass       n/a              n/a             -43.6 ps
unconstrained endpoints     120              0               0
worst rx_clk setup          276.4 ps         290.1 ps        285.3 ps
core_clk hold               9.9 ps           10.0 ps         10.1 ps
standard cells              n/a              75,676          75,363
cell area                   n/a              10,890.9 um2    10,840.7 um2
utilization                 7.4%             7.4%            7.4%
==========================  ===============  ==============  ===============

The picture ``siu_top_place.png`` in the images folder shows this placement: the eight
partitions on two rows, the 24 SRAMs in the middle band, and density in 6.8 um bins from pale
yellow (under a sixth of a bin) to dark red. Each delay unit sits between its three SRAMs by its
partition's inner edge. ``u_group_pace`` sits between the SRAM rows near x = 160 um, and
``u_host_if`` settled beside it rather than at the west end that the plan names.

Run times
---------

Synthesis 2.1 min, floorplan 1.5 min, global placement 10.1 min, repair 0.7 min, detailed
placement with the setup pass 1.8 min, 17.5 min in all with 8 threads.

Unchecked
---------

Clocks are ideal, and neither the top's planned 330 ps of insertion nor the partitions' own is
in these numbers. The partition views were written with ideal clocks too. Hold is left to the
repair after the tree. The ``host_if`` placement away from the west end was not changed, since
its port paths now meet, and a region for it was not tried.
