Top with the first balanced tree, cut off at global routing
===========================================================

The top was built from the committed files of a16f73b (the first balanced tree, with the SRAMs
hung on the tree after the balance) and 90c75e1 (``group_pace``'s arrays packed), on the
partition's final views of run 13, by ``make ABSTRACT_STAGE=6_final top-final`` with 8 threads.
The machine was replaced during its global routing, and its build folder was lost with every log
and picture; the figures below were read from its tree step's log while it ran (flow's timing,
slow corner, placement estimate).

=====================================  ===================================================
stage                                  result
=====================================  ===================================================
balance                                1,663 buffers; effective arrivals 890 to 922 ps,
                                       register mean 902.6 ps
SRAM clocks, hung after the balance    848 to 998 ps against a target of 814.6 ps
tree, after the tree                   setup -226.4 ps, hold -179.3 ps
tree, after repair                     setup -116.6 ps (``u_member3/core_rst_n``,
                                       ``u_host_if``'s clock gate enable), 10,225 hold
                                       buffers, hold -151 ps left on scan paths
=====================================  ===================================================

What it decided: an SRAM's 25 fF pin hung on a balanced net slows that net and leaves the SRAM
late, so the SRAMs join the tree before the balance (run 18). No picture was kept.
