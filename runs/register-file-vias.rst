Register file vias and M4.W.3 at the top
========================================

The top's sign-off run of the release build (run r1) failed one rule that stock blocks do not break::

    fail rule/M4.W.3: 296 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Cause
-----

Every marker is a vertical edge 0.096 um long inside a slice. Mapped into slice coordinates (S2 and S3
are placed FS, so y is mirrored) and matched against the slice's final DEF, each one is the west or
east end of the M4 pad of a ``via4_5_216_96_2_1_250_58``, the via array that joins a register file's
M4 supply bar to an M5 strap. Its pad is the whole crossing, 0.216 x 0.096 um, and 0.096 um is four
times the M4 minimum width. The deck ran on 198 of the top's 989 windows. Exactly 148 of these pads
lie in them, and each has both ends flagged, so the 296 markers have this one cause.

.. list-table:: M4.W.3 markers of run r1 by register file
   :header-rows: 1

   * - Slice
     - Register file
     - Pads
     - Markers
   * - ``u_slice0``
     - ``u_hold.u_payload_low.u_ram``
     - 13
     - 26
   * - ``u_slice1``
     - ``u_hold.u_payload_high.u_ram``
     - 39
     - 78
   * - ``u_slice2``
     - ``u_hold.u_payload_high.u_ram``
     - 18
     - 36
   * - ``u_slice2``
     - ``u_pipeline.u_table_high.u_ram``
     - 78
     - 156
   * - ``u_slice3``
     - none in a drawn window
     - 0
     - 0

The register files have no layout. At the slice's own sign-off they are black boxes drawn as their LEF
pins, so each pad lies inside a supply bar 8.264 um long (8.168 um on the 64x64), and the rule only
looks at shapes narrower than 0.48 um. At the top the slice is a drawn cell and the register files
inside it are empty, so the pads stand alone. Two runs of the slice's DRC alone on the release build's
GDS, with windows drawn over the register files, found no M4.W.3 item from the deck:

.. list-table:: Slice DRC alone, release build's slice
   :header-rows: 1

   * - Seed
     - Windows with register file bars
     - Pads in them
     - M4.W.3 items
     - Result
   * - 1
     - 4
     - 64
     - 0
     - ``PASS  drc          3 of 3 items passed, 730 s``
   * - 2
     - 5
     - 132
     - 0
     - ``PASS  drc          3 of 3 items passed, 748 s``

Run s9's 296 markers start at the same places (x = 322.49, 322.27 and 322.78 um), so they were most
likely these pads as well, and not the top's wires inside S2's outline.

Fix
---

pdngen makes every via array at these crossings as large as the crossing, whatever its cuts. The
settings below were tried in the floorplan script's own session. Only a single fixed via keeps its
own size, so the register file bars are now joined by one ``VIA45`` at each crossing (df210ac).

.. list-table:: M4 pad of the register file vias
   :header-rows: 1

   * - ``add_pdn_connect`` options
     - Via
     - M4 pad (um)
     - V4 cuts
   * - none (before)
     - ``via4_5_216_96_2_1_250_58``
     - 0.216 x 0.096
     - 2 of 0.216 x 0.024 um
   * - ``-max_rows 1``
     - ``via4_5_216_96_1_1_250_58``
     - 0.216 x 0.096
     - 1 of 0.216 x 0.024 um
   * - ``-fixed_vias VIA45``
     - ``VIA45_1_3_58_58``
     - 0.216 x 0.096
     - 3 of 0.024 um
   * - ``-fixed_vias VIA45 -max_columns 2``
     - ``VIA45_1_2_58_58``
     - 0.216 x 0.096
     - 2 of 0.024 um
   * - ``-fixed_vias VIA45 -max_columns 1`` (after)
     - ``VIA45``
     - 0.046 x 0.024
     - 1 of 0.024 um

The slice floorplan built with the change has the new via at the centre of each of the 750 old
ones, and every other supply wire and via is unchanged. All 250 register file bars still reach a
strap, ``check_power_grid`` finds every shape of VDD and VSS connected, and pdngen printed the same
82 PDN-0110 warnings as before (straps that overlap the end of a bar by 2 or 32 nm). In the top's
drawn windows of run r1, 2,361 pads of the slice's M2 to M5 via stacks, which are 0.216 x 0.024 um on
M4, carry no M4.W.3 marker.

Each crossing now has one cut of 0.024 x 0.024 um in place of two of 0.216 x 0.024 um. At the
estimated 1.5 mW of a 128x64 register file, one via carries about 18 uA.

Not run
-------

The slice was built only to its floorplan, so its routing, DRC, LVS and static drop with the new
vias, and the top's DRC, have not been run.
