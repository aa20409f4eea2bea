Slice, first full pass
======================

The first run of ``wsb_slice`` from synthesis to GDS, its views and its sign-off. Scripts as of
commit 7b28bb6 for synthesis to routing (``make slice-route``, 8 threads), the final stage of commit
22107a2 (which reads the routed database), and ``signoff run signoff/wsb_slice.toml`` in both modes.
Timing in the flow is in the flow's own mode (``scan_en`` free); the figures of the sign-off command
are in the ``func`` and ``shift`` modes on extracted parasitics. The register files have typical
views only, with a 10% derate, so their paths are estimates.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
     - Other figures
   * - synthesis
     -
     -
     - 23,317 cells, 4,374 um2 before scan
   * - placement (ideal clock)
     - +0.1 / +271.9
     - +6.1 / -11.0
     - 23,795 cells, 59% of the core; LVT 32.5%, RVT 60.8%, SLVT 6.7%; four chains of 1,462 flops
   * - clock tree, before repair
     - -42.3 / +227.1
     - -50.2 / -40.2
     - latency 239.7 to 322.3 ps at SS (82.6 ps apart), 132.9 to 184.3 ps at FF
   * - clock tree, repaired
     - +18.5 / +227.4
     - +24.7 / +9.3
     - 5,663 um2, 67%
   * - global route
     - -22.5 / +233.5
     - +15.5 / -0.8
     - no overflow, 226,861 um
   * - global route, repaired
     - -31.9 / +185.0
     - +20.7 / +7.9
     -
   * - detailed route
     -
     -
     - 0 violations after 64 iterations at most (1,890 after the first), 5,678 um2, 68%

The routing stage's last timing report repeats the global-route figures: ``extract_parasitics``
alone does not reach the timer, which needs the SPEF read back. The routing script is kept as it
ran, so that this database stays the one that ``make`` builds; the sign-off figures below are the
extracted ones.

Sign-off
--------

``signoff run signoff/wsb_slice.toml`` took about 6 minutes and ended SIGNOFF FAIL before the
pending list and the allowances below were written: 21 checks passed; mutants, gatesim, structure,
power, ir, slack and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, SS / TT / FF
     - -52.4 / +93.5 / +173.6 ps
   * - hold slack, ``func``, SS / TT / FF
     - +23.8 / +11.6 / +5.2 ps
   * - setup slack, ``shift``, SS
     - +8,836.6 ps
   * - clock latency and skew at SS (sign-off's own measure)
     - 259.5 ps, 42.1 ps
   * - clock slew at register pins
     - 42.1 ps (limit 60)
   * - port skew
     - 20.6 ps
   * - cells placed, registers
     - 29,310 (placed_cells), 5,848
   * - utilization
     - 67.6%
   * - DRC, router violations
     - 0, 0
   * - lines and branches covered
     - 100%, 100%
   * - mutants caught
     - 63.3% (19 of 30), control group 70% (14 of 20)

What failed and why:

- ``slack``: six ``arr_hdr`` inputs miss setup at SS by up to 52.4 ps (TNS -137.1 ps). Each path
  runs through two ``HB4xp67`` hold cells that hold repair at the clock tree stage put there. On the
  extracted route the worst of them has 100.7 ps of hold at FF, of which one cell gives 51.9 ps, so
  the cells are no longer needed. A routed-database ECO that took them out (four cells) fixed the
  setup side, but its detailed route reported over 410,000 violations both after a fresh and after
  an incremental global route, so it was taken out of the flow. Next: take such cells out at the
  routing stage, before detailed routing.
- ``gatesim``: every run passes on the synthesized netlist and fails on the final one, in its
  first cycles of operation, with ``scan_out not 0 in operation``. The interface gives ``scan_out``
  as 0 in operation, and the RTL ties it low, but the stitched chains drive it from their last flop.
  Next: gate each chain output with ``scan_en`` where the chains are stitched.
- ``power`` and ``ir``: both need the workload's activity on the final netlist, which fails as
  above.
- ``structure``: ``cfg_wdata[31:16]`` is unread (the slice's one writable register is 16 bits) and
  ``iss_req[51]`` is constant (the reserved opcode bit). Both are by design and are now listed
  under ``[[allow]]`` with their reasons.
- ``mutants``: 19 of 30 caught against 85%. The survivors are listed in the test plan.
- ``record``: ``runs/signoff.csv`` had no row yet; the run is recorded with ``--record``.

With the allowances and ``signoff/pending`` in place, ``signoff run signoff/wsb_slice.toml --record``
ended SIGNOFF OPEN: 22 checks passed, and mutants, gatesim, power, ir and slack are open on the
pending list. It wrote the slice's row of ``runs/signoff.csv``.

The scan shift check on the final netlist (``make check-scan-slice``) passed: 4 chains, 5,848 flops
flushed, none inverting.

Second build
------------

The slice was built again from its floorplan with the scripts of commit b57682c (``make
slice-final``, 8 threads). Each chain now reaches its ``scan_out`` through an AND gate with
``scan_en``, and the routing stage reads its extraction back before its last report. Synthesis was
not repeated.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
   * - placement (ideal clock)
     - +0.1 / +271.9
     - +6.1 / -11.0
   * - clock tree, repaired
     - +18.5 / +227.4
     - +23.9 / +9.2
   * - global route
     - -31.9 / +232.8
     - +12.9 / +2.6
   * - global route, repaired
     - -0.5 / +193.9
     - +24.0 / +7.5
   * - detailed route, extracted
     - +15.0 / +199.6
     - +21.1 / +4.2

Detailed routing ended with 0 violations (10,296 after the first iteration). ``make
check-scan-slice`` passed on the new final netlist: 4 chains, 5,848 flops flushed, through the new
gates.

``signoff run signoff/wsb_slice.toml --record`` on this build, with the bench of commit b09a3b2,
ended SIGNOFF OPEN: 26 checks passed and ``ir`` is open on the pending list. The first run on this
build, before the pending list was brought up to date, ended SIGNOFF FAIL only because the rows for
setup, gatesim and power had nothing left under them.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second build
   * - setup slack, ``func``, SS / TT / FF (ps)
     - -52.4 / +93.5 / +173.6
     - +7.2 / +123.5 / +186.7
   * - hold slack, ``func``, SS / TT / FF (ps)
     - +23.8 / +11.6 / +5.2
     - +21.1 / +12.1 / +6.2
   * - clock latency, skew at SS (ps)
     - 259.5, 42.1
     - 260.0, 52.5
   * - clock slew at register pins (ps)
     - 42.1
     - 44.4
   * - port skew (ps)
     - 20.6
     - 20.1
   * - cells placed, utilization
     - 29,310, 67.6%
     - 29,254, 67.5%
   * - bench runs on the final netlist
     - all fail (``scan_out``)
     - 22 of 22 gate-level items pass
   * - power (TT)
     - not judged
     - 33.2 mW
   * - static IR drop, worst rail
     - not judged
     - 0.675% (VSS), against 0.5%
   * - mutants caught, control group
     - 63.3%, 70%
     - 90.0%, 95.0%
   * - DRC, router violations
     - 0, 0
     - 0, 0

The static drop is the one miss left. It peaks at the supply pins of the hold buffer's register
files on the slice's east edge (``u_hold.u_payload_low`` and ``_high``), 4.5 mV on VDD and 4.7 mV on
VSS, with the sources on the sixteen M5 straps. Next: wider or denser M5 straps over the register
files, which changes the slice's grid and so the top's floorplan.

.. image:: slice_final.png
