Reset test on the final netlist
===============================

In the second pass, sign-off ran the bench's reset test (``+test=reset +seed=3``) on the top's final
netlist from four start states, and it failed from three of them (all ones, seeds 1 and 3). It
passed from seed 2, on the RTL and on the synthesized netlist. Sign-off's own log of the all-ones run
reads::

  ERROR cycle 45 scoreboard: output active 0 cycles after rst_n rose, while the block leaves reset (rsp 0000 req 0000 credit 1111 1111)
  ERROR cycle 45 plane 3: header credit 0 cycles after reset, before the table clear
  ...
  BENCH FAIL

The seed 3 run fails at the same cycle on a channel request (``req 0100``).

Reproduction
------------

``checks/reset_gatesim/run.sh`` compiles the bench with Verilator 5.046 exactly as the sign-off
gatesim check does. It uses the same flags, sign-off's flattened netlist (``gatesim/final/flat.sv``,
cell functions from Liberty without delays), its models and its probe. The script also binds
``reset_wave.sv`` into the bench. That module samples the reset signals at every falling clock edge,
prints them for cycles 36 to 56 and writes them to a VCD file. In the flattened model the slices are
their RTL, so the top's reset synchronizer and distribution registers are the only reset stages in
the netlist. The release's files (``release_build2``) gave the same error counts as sign-off did from
all four starts (52, 52, 0 and 2 error lines).

Cause
-----

The first cycle of the reset is lost in the synchronizer, because ``scan_en`` is still high at the
first clock edge at which the netlist sees ``rst_n`` low. The bench drives ``scan_en``,
``test_mode`` and ``scan_in`` through continuous assignments from ``scramble``, which the test
process clears in the same statement group as ``rst_n``. As the bench itself notes for the resets,
Verilator settles such an assignment one edge later than the variable. At that edge every scan flop
of the final netlist shifts, and the first synchronizer stage loads its scan input (here a
``free_rows`` flop of plane buffer 2, at 1) in place of ``rst_n``. The synchronizer then holds
``rst_n`` low for 3 edges instead of 4. So the units enter reset one cycle late, and in the cycle
before ``rst_n`` rises the credit registers still hold their values from the random start. The RTL and
the synthesized netlist have no scan multiplexer, so ``scan_en`` cannot reach their synchronizer. The
seed 2 start passes only because its credit registers happened to hold 0 at that point.

Key cycles from the all-ones start (``reset_ones.vcd``; values at the falling edge, stage columns
for units 3 to 0):

.. list-table::
   :header-rows: 1

   * - Cycle
     - ``rst_n``
     - ``scan_en``
     - ``sync[0]``, ``sync[1]``
     - ingress stages
     - slice stages
     - ``ready``
     - ``plN_hdr_credit``, ``plN_dat_credit``
   * - 41
     - 1
     - 1
     - 0, 1
     - 0111
     - 0010
     - 1
     - 0011, 1111
   * - 42
     - 0
     - 0
     - 1, 1 (scan shift)
     - 0001
     - 0010
     - 0
     - 1100, 0000
   * - 43
     - 0
     - 0
     - 0, 1
     - 1111
     - 1111
     - 0
     - 0000, 0000
   * - 44
     - 0
     - 0
     - 0, 0
     - 1111
     - 1111
     - 1
     - 0000, 0000
   * - 45
     - 0
     - 0
     - 0, 0
     - 0000
     - 0000
     - 1
     - 1111, 1111 (the failure)
   * - 46
     - 1
     - 0
     - 1, 0
     - 0000
     - 0000
     - 0
     - 0000, 0000

The RTL from the same start has ``sync[0]`` low from cycle 42, its stages low from cycle 44 on, and
every credit output at 0.

The suspicion on the pending list does not hold. The clock tree has no part in the model that the
gatesim check runs. Yosys flattens the netlist and the clock buffers become plain connections, so
the synchronizer, all 19 distribution registers and the credit registers are clocked by the same
net (``n_so23``, which is ``clk``). Clock gates are the only other clock sources. Static timing of
``final.odb`` with the release's SS parasitics (``checks/reset_gatesim/reset_paths.tcl``) shows that
the tree's branches are unequal but the reset paths have no race in silicon either:

.. list-table::
   :header-rows: 1

   * - Figure at SS (func mode)
     - Value
   * - Clock arrival, ``sync[0]`` and ``sync[1]`` (one leaf)
     - 511.0 ps
   * - Clock arrival, the 19 distribution registers
     - 491.5 to 527.8 ps
   * - Hold slack, ``sync[0]`` to ``sync[1]``
     - +38.9 ps
   * - Hold slack, ``sync[1]`` to the distribution registers
     - +170.6 ps or more
   * - Setup slack, ``sync[1]`` to the distribution registers
     - +590.3 ps or more

Two experiments on the same netlist model, with the bench copied and changed in the build folder:

.. list-table::
   :header-rows: 1

   * - Bench
     - ones
     - seed 1
     - seed 2
     - seed 3
   * - as released (4 cycles)
     - fail, 52 errors
     - fail, 52
     - pass
     - fail, 2
   * - ``scan_en``, ``test_mode`` and ``scan_in`` written next to ``rst_n`` (4 cycles)
     - pass
     - pass
     - pass
     - pass
   * - minimum raised to 6 cycles
     - fail, 1 error
     - fail, 1
     - pass
     - fail, 1

With the scan inputs driven as variables and written in the same places as ``rst_n``, the random
noise values and the reset are unchanged. The synchronizer then sees ``rst_n`` low for 4 edges, and
the final netlist passes from every start. With the longer reset, the lost edge still leaves the
outputs at their old values in the fourth cycle after ``rst_n`` falls, which the bench checks during
the reset (``ERROR cycle 45 scoreboard: plane credit 4 cycles after rst_n fell``).

Minimum reset length
--------------------

The reset passes four flops from the pin to the last register that it clears, and the specified
minimum was 4 cycles, no longer than that path. Because ``rst_n`` is asynchronous, the first
synchronizer stage can also miss the first edge in silicon, which then gives the same effect as the
simulation. The interface document now gives 6 cycles (4 for the path, 1 for a missed edge and 1 of
margin), and the bench's ``RESET_CYCLES`` is 6. Run on the committed bench with
``checks/reset_gatesim/run.sh``:

.. list-table::
   :header-rows: 1

   * - Build
     - default start
     - ones
     - seed 1
     - seed 2
     - seed 3
   * - RTL, 6 cycles
     - pass
     - pass
     - pass
     - pass
     - pass
   * - final netlist (release), 6 cycles
     - fail, 2 errors
     - fail, 1
     - fail, 1
     - pass
     - fail, 1

Every failure at 6 cycles is the in-reset check of cycle 45 (``plane credit 4 cycles after rst_n
fell``, or ``channel request`` from seed 3 and the default start). The default start, with no
``+verilator+rand+reset`` argument, is not one of sign-off's gatesim starts. With 4 cycles it fails
the same way (52 error lines). The failure on the final netlist is therefore a race between bench and netlist that exists only in
a simulation without delays. It is not a fault of the netlist or of the clock tree. It stays open
until the bench drives the scan inputs as it drives the resets.

Bench fix
---------

The bench now drives ``scan_en``, ``test_mode`` and ``scan_in`` as variables, written by its noise
process while the random start lasts and cleared next to ``rst_n`` by the reset task (commit
97b3ae6). With it, ``checks/reset_gatesim/run.sh`` on the same sign-off models of the second pass's
final netlist, at the 6-cycle minimum, gives BENCH PASS with 0 error lines from each of sign-off's
four starts (ones, seed 1, seed 2, seed 3). The default start was not run again.

What was not run
----------------

No timed simulation was run. ``reset_paths.tcl`` wrote the SDF of the final top at SS
(``build/reset_gatesim/sta/final_SS.sdf``, from ``final.odb`` and the release's ``SS.spef``). Icarus
Verilog 13, the only simulator here that annotates SDF, cannot compile the bench
(``Sorry: Unpacked structs not supported``, and ``Queue of type ... is not yet supported`` with
packed structs), and Verilator does not annotate SDF. The reset paths were checked by static timing
alone. ``signoff run`` was not repeated with the 6-cycle bench, the synthesized netlist was not run
at 6 cycles, and the slice's own gatesim, which passed in the second pass, was not looked at.
