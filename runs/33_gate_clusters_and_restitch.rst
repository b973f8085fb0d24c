Buffered gate clusters, restitched chains, and both levels on the mended RTL
============================================================================

Run 33 builds both levels from synthesis on the RTL of run 32 (with its four behaviour mends and
the shift constraints that time every register behind a clock gate), with these changes to the
flow since run 32:

- the partition's chains are stitched again in clock-tree order after the tree stage's gate
  clusters, for each domain from its roots (``scan_restitch.tcl``, ``MEMBER_SCAN_RESTITCH=1``),
  and the loadless buffers of old shift paths are removed before global routing at both levels
  (e3918a5);
- the partition's clock gates drive clock buffers beside their register clusters, with the gate
  or a copy in the middle of each group of up to 4 clusters within 60 um
  (``MEMBER_GATE_COPY=buffer``, 76f397b), in place of a gate copy for every cluster;
- the top is placed, given its tree and globally routed on the partition's tree-stage views, and
  its ECO and finishing stages read the finished partition's views and GDS (d1f785d);
- the top's routed layout gets a hold ECO by default (``TOP_ECO=vt+hold``), and its host outputs
  10 ps of flow-only setup (2543f74);
- the top's flow SDC cuts setup, not hold, through the chain ports (4ef1e55);
- sign-off's time limits of the partition are tripled (``patience = 3``, 1fd9206).

The first attempt of run 33 was cut by a restart of the machine while the partition was in
detailed routing and the top in global routing. The build folder was lost with it, and run 33 was
made again from nothing on the new machine. The trials of the tree stage below and the figures of
the first attempt named as such come from that attempt; every other figure comes from the second.

Trials of the partition's tree stage
------------------------------------

Run 32's final netlist simulated too slowly for sign-off's time limits (run 32, Why the final
netlist simulates slowly). Three structures for the gated clocks were tried on run 32's placed
database at the tree stage, each with the chains restitched after it, and read with the flow's
own timing (placement estimate, SS, the flow SDC) and with sign-off's gate-level model of the
resulting netlist (Verilator, the workload bench, simulated time reached per second of run):

=========================================  ============  ============  ============
figure                                     A: a gate     B: one gate,  C: gate or
                                           copy per      a buffer per  copy per 4
                                           cluster       cluster       clusters
=========================================  ============  ============  ============
gated clocks                               960           180           256
chain links across gated clocks            960           180           256
setup / hold after repair (ps)             11.9 / 10.0   10.0 / 10.0   12.3 / 10.0
hold buffers after the tree                987           1,810         1,189
hold buffer area (um2)                     54.8          80.4          62.8
latest register clock pin (ps)             299.4         340.1         331.5
worst clock pin slew (ps)                  64.1          40.0          39.8
gate-level model (us/s)                    under 0.017   0.070         0.041
=========================================  ============  ============  ============

Run 32 had stitched its chains by place, with 7,559 of 9,139 links across gated clocks. A alone
was still too slow: its model had not reached 7.34 us after 420 s. B drove up to 32 buffers from
one gate over 96 um (``u_rs_parity``), which cost 41 ps of insertion and half again the hold
buffers. C was taken: 76 copies, 955 cluster buffers. A copy of A's netlist with its gate copies
joined back to their first gate reached 0.063 us/s, and run 32's copy that also took out every
flop's scan mux reached 0.956 us/s; so C's remaining factor of about 25 against the synthesized
netlist lies in the scan muxes of the final netlist, for a reason not established. With 0.041 us/s
the longest bench run (about 60 us) takes about 25 minutes, over the tool's 20-minute limit,
which is why the partition's time limits were tripled.

Partition
---------

Commands: ``make FLOW_THREADS=8 member-abstract`` from 0cf8a07's files (from nothing; the
partition's tree-stage views for the top first, ``views.done``), then at 3f80630 its sign-off
steps as ``make signoff`` runs them (``make SIGNOFF_FLAGS=--record SIGNOFF_MEMBER_CORES=6 signoff-member``, then
``figures-member`` and ``scan-sim-member`` with ``SCAN_MEMBER_ODB`` on ``6_final.odb``).

Synthesis to the tree stage took 11 minutes on this machine. The tree stage (flow log of
``4_1_cts``)::

    Clock gates: 180, copies beside their registers: 76, clock buffers behind gates: 955
    Register leaves: 1021, 11 copies for spans over 40 um
    Scan restitch: 1002 changes of clock leaf along the chains, for 9143 flops; 2 nets left without loads
    Register tree: 305 pins at 244.3 ps, other registers: 7392 pins at 309.1 ps
    Added regtree_delay_3: register tree at 316.4 ps, other registers at 309.1 ps
    After the tree: setup -129.1 ps, hold -72.9 ps
    Inserted 1189 hold buffers.
    After repair: setup 12.3 ps, hold 10.0 ps

Global routing removed its overflow in one extra iteration and added 522 hold buffers. Detailed
routing took 46 minutes to 0 violations (21.0 GB peak, 8 threads). The ECO stage
(``MEMBER_ECO=vt+hold``, the default) read the extracted routed layout at setup -1.5 ps and hold
+0.1 ps by the flow's constraints, swapped 20 cells (setup +13.0 ps), added 4 hold buffers (hold
+5.4 ps) and routed 8 nets again to 0 violations; the stage took 19 minutes.

Sign-off (``signoff run --record``, 6 cores, beside the top's detailed routing; 65 minutes)::

    SIGNOFF PASS siu_member: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
    faults, record

    slack    setup/func/SS +13.0 ps (u_member_cfg/request_address[2] to cfg_rdata[15]);
             hold/func/FF +6.4 ps, hold/shift/FF +6.2 ps (u_rx_fifo/storage[4][66] to rd_data[66])
    gatesim  22 of 22: the eleven bench runs on the synthesized and on the final netlist
    power    15.51 mW at TT on the workload (run 31: 16.6 mW), 100% of 172,620 pins annotated
    ir       VDD 0.57%, VSS 0.46% (at most 1%)
    clocks   clock pin slew 34.2 ps at TT (run 32: 57.0 ps); port skew 26.9 ps (core_clk, SS)
             and 48.0 ps (rx_clk, SS)

Every final-netlist run of the gate-level check and the workload behind power and IR now ends
within the tool's limits, tripled for this design. Every register clock pin has a clock and no
endpoint is unconstrained in either mode (``constrained``). The record's count of timed endpoints
is 37,772 (run 32: 39,884); what the tool counts in it was not looked into.

The first sign-off run of this partition was stopped by hand at 41 minutes, with 20 checks passed
(slack, power and IR among them), together with the top's make beside it (Stages keyed by thread
count, below); the run above is the whole run made again.

Our figures (``run_figures.sh siu_member``, 27 checks) pass, and the scan shift simulation passes
through all 4 chains:

====================================  ==================  ==================
figure                                run 32              run 33
====================================  ==================  ==================
setup, SS                             +23.2 ps            +13.0 ps
hold, FF (func / shift)               +2.3 ps (ECO)       +6.4 / +6.2 ps
core_clk latest sink, SS / FF         312.6 / 188.4 ps    359.5 / 209.3 ps
core_clk skew, SS / FF                86.2 / 61.8 ps      140.7 / 87.9 ps
registers alone, skew SS / FF         57.1 / 45.9 ps      97.4 / 64.8 ps
scan_clk registers alone, SS / FF     69.5 / 45.9 ps      99.4 / 64.8 ps
rx_clk latest sink and skew, SS       187.4 / 49.9 ps     216.9 / 64.4 ps
hold buffers, share of cell area      5.70%               1.57%
SLVT cells                            25.02%              27.62%
cell area (sign-off)                  8,376.4 um2         7,942.1 um2
====================================  ==================  ==================

The cluster buffers add a stage to every gated register: the latest sink is 47 ps later at SS,
and registers alone spread 97.4 ps at SS against the limit of 100 ps (scan_clk 99.4 ps), which
passes with 0.6 ps to spare. The hold buffers fell from 5.70% to 1.57% of the cell area, and the
cell area by 5%.

.. image:: images/siu_member_route33.png
   :width: 640

M4 to M7 of run 33's streamed partition (``make member-route-image``).

Stages keyed by thread count
----------------------------

The top's make to global routing was started with 7 threads (``FLOW_THREADS=7``), beside the
partition's make with 8. The thread count was part of every stage's key, so the top's make found
the partition's stages changed and built the partition's synthesis, placement, tree stage and
tree-stage views again in the same folder, while the partition's own make was in global routing
(which had read its tree-stage database before it was written again). The top's make to
``top-final`` with 8 threads then did the same once more and began the top's synthesis again; it
was stopped at the top's placement, before any stage from global placement on had been written.

The three builds of the partition's front end (8, 7 and 8 threads) logged the same 163 figures:
every global placement iteration's wire length and overflow, the tree's arrivals, the chain
restitch and the repairs. On that evidence the thread count no longer keys the stages (560dd32),
and the top's stamps from floorplan to global routing were given the keys of 8 threads by hand,
so that its routing went on from the global routing made with 7 threads, on the views of the
partition's tree stage made with 7. The top's figures below come from that database; a make
from nothing with 8 threads was not run, and would give the same top only if, as the
partition's figures show for its stages, the thread count changes nothing in the top's.

Top
---

Commands: ``make FLOW_THREADS=7 top-grt`` from 0cf8a07's files, on the partition's tree-stage
views, beside the partition's routing; then, after the stamps were keyed again (above),
``make FLOW_THREADS=8 ABSTRACT_STAGE=6_final top-final`` at 3f80630, whose ECO and finishing
stages read the finished partition's views and GDS.

In the first attempt of run 33, the top's tree stage ended at setup -69.7 ps after repair, on
``u_member7/scan_in[0]``: the flow SDC timed the chain ports against the 888.8 ps core clock,
and the path from the west edge to the far partition's pin and on to its first flop no longer
fitted once the partition's chains were restitched by clock leaf. Sign-off's functional SDC cuts
these ports and shift times them against the 10 ns scan clock, so the flow SDC now cuts their
setup and keeps their hold (4ef1e55). The tree stage of the second attempt (flow log of
``4_1_cts``)::

    Partition pins at 458.5 to 459.6 ps (mean 459.0), view insertion 320.3 ps: partition registers at 779.3 ps
    Latest sink before the SRAMs join: 787.2 ps; SRAM taps at most 633.2 ps
    Balance target: 799.4 ps
    Balance buffers inserted: 2344
    Scan restitch: 1385 changes of clock leaf along the chains, for 11898 flops; 60 nets left without loads
    After the tree: setup -101.7 ps, hold -107.7 ps
    After repair: setup 5.7 ps, hold -1.5 ps

Global placement took 20 minutes, the tree stage 10. Global routing took 55 minutes, most of it
in the hold repair, which stopped at its bound of 3% of the instances (2,864 hold buffers) with
the host input register ``u_host_if/port_beat[13]`` still at -2.1 ps by the flow's 20 ps margin.
Detailed routing took 80 minutes to 0 violations (22.0 GB peak, 8 threads, beside the
partition's sign-off run and a CI run).

The ECO stage (``TOP_ECO=vt+hold``) read the extracted routed top with the finished partition's
views at setup -23.7 ps (``host_out_data[13]``, where the flow asks 10 ps more than sign-off),
hold -73.2 ps and 31 slew misses by the flow's constraints. The swaps (33 cells) left setup as
it was. The hold repair found 407 endpoints under its 5 ps margin, added 14 buffers and stopped
(RSZ-0064, unable to repair all hold checks within margin) at -49.6 ps on
``u_host_if/port_beat[22]``; 756 nets were routed again, over the whole block.

The routed partition's registers are reached at up to 359.5 ps at SS, 332.7 ps on average (our
figures), against the 320.3 ps clock tree path of the tree-stage view to which the top's tree was
balanced; the tool's closing notes warn of this for a top built on tree-stage views (asap7 at
size). The host input registers are the top's own and their port budgets count from the top's
own registers, so that offset alone does not explain the host input hold, which the global
routing stage had read at -2.1 ps; its cause was not established in this run.

Sign-off of the top (``make SIGNOFF_FLAGS=--record SIGNOFF_CORES=11 signoff-top`` at d6a7c7d's
configuration, with the top's pending rows of run 31; 80 minutes)::

    SIGNOFF FAIL siu_top (not signed off): 26 passed; failed: slack, electrical; open:
    constrained; not applicable: frozen, antenna, rebuilt, faults, record

    gatesim     22 of 22; power 339.5 mW (run 31: 346.2 mW); ir VSS 1.47%, VDD 0.77% (at most 2%)
    clocks      clock pin slew 41.0 ps at TT; port register skew 34.6 ps against 44.4 ps
    coverage    100% of lines, 99.7% of branches; mutants 29 of 30 (all), 19 of 20 (control)
    drc         pass (673 windows); routing 0 violations, 0 opens of 74,630 nets

    slack       setup/func/SS -37.2 ps on 35 endpoints (host_in_last to u_host_if/port_beat[48]);
                hold/func/FF -2.6 ps on 12 (host_in_data[22] to u_host_if/port_beat[22]);
                hold/shift/FF -2.5 ps on 11 (u_group_pace/count_q[6] to flag_set[32]);
                hold/func/TT and hold/shift/TT -0.5 ps on 1 (u_member3/ing_data[83] to
                u_delay_unit3/in_word[83]); the run 31 row of output setup is stale (it passes)
    electrical  slew: 31 pins over 0.32 ns at SS, up to 339.6 ps (u_delay_unit5/_6993_/C), 62 at FF

The worst setup path starts at the host input budget, which counts from the register nearest the
mean arrival (``u_delay_unit1/egr_data[41]``, 831 ps late at SS), and ends at a host port register
clocked at 741 ps (early), through ten hold buffers (299 ps) that global routing's hold repair had
put on the input for the flow's hold margin at FF. Hold at the same registers misses at FF by
2.6 ps, so the window between the host port budget and the early port registers is too narrow at
both corners. The top's pending rows were then written for these items (55abc11).

Our figures of the top (``run_figures.sh siu_top``) fail on the clocks:

====================================  ==================  ==================
figure                                run 31              run 33
====================================  ==================  ==================
core_clk latest sink, SS / FF         784.5 / 508.4 ps    882.7 / 563.7 ps
registers alone, skew SS / FF         92.9 / 72.8 ps      107.4 / 78.9 ps
with gates, skew SS / FF              141.4 / 96.1 ps     158.6 / 108.3 ps
SRAM clocks off target, SS / FF       37.9 / 30.4 ps      52.1 / 43.1 ps
SRAM clocks early at FF               34.1 ps             15.3 ps
hold buffers, share of cell area      5.69%               7.10%
SLVT cells                            6.80%               5.80%
====================================  ==================  ==================

Flat timing across the levels (``run_figures.sh flat``, both netlists with every copy's SPEF):
func setup -9.6 ps at SS on 12 endpoints (the host inputs), func hold -19.3 ps at SS on 451
endpoints and -19.4 ps at FF on 422, shift hold -19.3 ps at SS and -12.1 ps at FF (review finding
R6 missed). The worst hold paths run from the partitions' ``u_ing_port/ing_data`` registers into
the delay units' ``in_word``, which the top's own run with views reads at -0.5 ps at worst: the
partitions' ingress port registers launch early against the delay units' capture, although the
partitions' latest registers are later than the tree-stage view said. Which arrivals of the
routed partition, against the view's, set the miss was not measured.
Flat register skew is 187.7 ps at SS and 126.7 ps at FF; ``rx_clk`` insertion (218.5 to 222.4 ps
at SS) and skew pass in every partition. The scan shift simulation of the routed top passes
through all 34 chains, and the four-state run passes.

The top's clock misses are taken to come from the tree-stage views, whose arrivals the top's
tree was balanced to: run 31's top, balanced on the finished partition's views, spread its
registers over 92.9 ps against 107.4 ps now. That was not shown path by path. The next build
balances the top's tree on the finished partition's views (``TOP_VIEWS_STAGE=6_final``,
55abc11). The host port window and the slew after routing are open beside it.

.. image:: images/siu_top_route33.png
   :width: 640

M4 to M7 of run 33's streamed top (``make top-route-image``): the partitions along the north and
south edges, the delay units and SRAMs in the middle band.

Not run in run 33
-----------------

- A make of the top from nothing with 8 threads (Stages keyed by thread count, above).
- The hand-off, the skew schedule and the port budgets against outside clocks
  (``run_figures.sh ports``) were not made again.
- ``signoff run --release`` at either level.
