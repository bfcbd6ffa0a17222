HF1: a faulty case for every hand-off read-back check
=====================================================

``make handoff`` and then ``make handoff-fails`` at commit 230df38, with an
empty ``build/handoff/`` and the layouts of commit 01bf40f. No layout stage
ran again. The partition's typical timing view and the strip's three timing
views were written again by the abstract step, because their stamps were
older than the layouts they were copied with. The hand-off and abstract
sessions ran on two threads (``SHANK_THREADS=2 TOP_THREADS=2
HANDOFF_THREADS=2``). Both commands ended with exit 0. ``make handoff``
wrote 24 views of commit 230df38, read all of them back in 25 sessions,
and gave the same slacks as the same command on 01bf40f.

Cause
-----

Before this run, ``make handoff-fails`` failed the read-back on eight
faulty views, which reached 9 of its 49 checks. The clock pin check of the
timing view read-back could not fail at all. It counted the edges at each
pin of the wrapped cell, and the timer also returns the wire edge of the
wrapper's net, which every connected pin has. A view whose arcs were all
related to a pin it lacks passed with an arc at every pin, and the strip's
views were reported the same way although 19 of their inputs have no arc.

Fix
---

The timing view read-back now counts only the cell's own arcs. The strip's
views list their 19 inputs without an arc (``scan_clk``, ``test_mode`` and
17 bits of ``apb_pwdata``) and pass. The partition's views give 740 arcs
and an arc at every pin.

``tests/cases/handoff_bad.sh`` writes 32 more faulty copies of the views,
with ``tests/cases/handoff_bad_gds.py`` for the four layout faults, and
``make handoff-fails`` reads each one back with the read-back command of
the check it targets. Every case must fail and name its fault. The GDS
read-back of both levels is now one make function, shared by the hand-off
and its faulty cases.

.. list-table::
   :header-rows: 1

   * - Figure
     - 01bf40f
     - 230df38
   * - faulty cases
     - 8
     - 40
   * - read-back runs that must fail
     - 9
     - 44
   * - checks with a faulty case
     - 9 of 49
     - 43 of 49
   * - ``make handoff-fails`` on a built hand-off (s)
     - 5
     - 36

Checks and their faulty cases
-----------------------------

Every check runs on both levels where it applies, and on every corner and
mode. Each case puts its fault into one level, mostly the partition, whose
views are the smaller. A result line is the read-back's own message in HF1,
with the folder of the case left out. Where the timer or its log screen
stops first, the line is described instead.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Faulty case
     - Result line in HF1
   * - any
     - the view exists
     - ``missing_spef``: ``sed_top_fast.spef`` left out
     - ``sed_top_fast.spef is missing``
   * - any
     - the view is not empty
     - ``empty_lef``: ``sed_top.lef`` empty
     - ``sed_top.lef is empty``
   * - LEF
     - the file defines the level's macro
     - ``renamed_macro``: ``MACRO sed_shank_routed``
     - ``sed_shank.lef defines no macro sed_shank``
   * - LEF
     - the macro is of class BLOCK
     - ``core_class``: ``CLASS CORE`` in ``sed_top.lef``
     - ``sed_top in sed_top.lef is not of class BLOCK``
   * - LEF
     - the macro has a size
     - ``no_size``: ``sed_top.lef`` without ``SIZE``
     - ``sed_top in sed_top.lef has no size``
   * - LEF
     - every pin has a shape
     - ``shapeless_pin``: ``scan_in[3]`` without ``PORT``
     - ``pin scan_in[3] of sed_shank in sed_shank.lef has no shape``
   * - LEF
     - signal pins equal the ports of the netlist
     - ``missing_pin``: ``sed_shank.lef`` without ``scan_in[3]``
     - ``sed_shank.lef signal pins against the ports of sed_shank.v: 1
       missing, such as {scan_in[3]}``
   * - LEF
     - supply pins equal the supply ports of the netlist with supplies
     - ``missing_supply_pin``: ``sed_shank.lef`` without ``VGND``
     - ``sed_shank.lef supply pins against the supply ports of
       sed_shank.pg.v: 1 missing, such as VGND``
   * - LEF
     - every pin of the placed block has a shape of some width
     - ``flat_pin``: the shape of ``scan_in[3]`` of zero width
     - ``only 371 of 372 pins of the placed sed_shank have shapes``
   * - GDS
     - the file exists and is not empty
     - ``empty_gds``: ``sed_shank.gds`` empty
     - ``sed_shank.gds is missing or empty``
   * - GDS
     - the file can be read
     - ``truncated_gds``: ``sed_shank.gds`` cut after 1 MB
     - ``sed_shank.gds cannot be read: Unexpected end-of-file
       (position=999998, ...)``
   * - GDS
     - the one top cell is the level
     - ``wrong_top_cell``: ``sed_shank.gds`` as ``sed_top.gds``
     - ``sed_top.gds has the top cells ['sed_shank'], not sed_top alone``
   * - GDS
     - no cell is empty
     - ``empty_cell``: an empty ``sed_shank_spare`` placed
     - ``sed_shank.gds has 1 empty cells, such as ['sed_shank_spare']``
   * - GDS
     - every LEF given exists and is not empty
     - ``empty_lef``: ``sed_top.lef`` empty
     - ``sed_top.lef is missing or empty``
   * - GDS
     - a LEF defines every cell compared
     - ``renamed_macro``
     - ``no LEF given defines sed_shank``
   * - GDS
     - every block compared is in the file
     - ``renamed_child``: ``sed_shank`` named ``sed_shank_1`` in
       ``sed_top.gds``
     - ``sed_top.gds has no cell sed_shank``
   * - GDS
     - every outline equals its LEF size
     - ``wider_lef``: ``sed_shank.lef`` 1 um wider
     - ``sed_shank in sed_shank.gds spans (0,0;337.18,919.36), and its LEF
       gives 0 0 to 338.18 919.36``
   * - GDS
     - the strip places 4 partitions and 8 memories
     - ``missing_block``: one ``sed_shank`` placement deleted
     - ``sed_top in sed_top.gds places sed_shank 3 times, not 4``
   * - GDS
     - the top places some cell
     - ``outline_only``: ``sed_shank.gds`` holding only its outline
     - ``sed_shank in sed_shank.gds places no cell``
   * - netlist
     - every instance of the file is linked
     - ``empty_module``: an instance of an empty module ``sed_spare``
     - ``sed_shank.v has 12185 instances, and 12184 of them linked``
   * - netlist
     - no input floats
     - ``open_input``: pin ``A`` of the first cell that has one left open
     - ``1 inputs float in sed_shank.v, such as _05826_/A``
   * - netlist with supplies
     - no supply pin is open
     - ``open_supply``: ``VPWR`` of ``ANTENNA_1`` open
     - ``1 supply pins are open in sed_shank.pg.v, such as ANTENNA_1/VPWR``
   * - netlist
     - the module of the level is in the file
     - ``renamed_module``: ``module sed_shank_routed``
     - ``sed_shank.v has no module sed_shank``
   * - netlist
     - the module declares its ports
     - ``portless_module``: no ``input`` or ``output`` lines
     - ``module sed_shank of sed_shank.v declares no ports``
   * - Liberty
     - the head gives name, voltage and temperature
     - ``headless_liberty``: ``sed_shank_fast.lib`` without
       ``nom_voltage``
     - ``sed_shank_fast.lib has no library name, nominal voltage or
       nominal temperature in its head``
   * - Liberty
     - name, voltage and temperature are the corner's
     - ``wrong_corner``: ``sed_top_fast.lib`` as ``sed_top_typical.lib``
     - ``sed_top_typical.lib is library sed_top_fast at 1.95 V and -40.0
       C, and the typical corner is 1.8 V and 25.0 C``
   * - Liberty
     - the same, voltage alone
     - ``wrong_voltage``: ``nom_voltage 1.60`` in
       ``sed_shank_typical.lib``
     - ``sed_shank_typical.lib is library sed_shank_typical at 1.6 V and
       25.0 C, and the typical corner is 1.8 V and 25.0 C``
   * - Liberty
     - the file parses
     - ``truncated_liberty``: ``sed_shank_typical.lib`` cut in half
     - the timer's Liberty reader stops on a syntax error at line 13094
   * - Liberty
     - the file defines the level's cell
     - ``renamed_cell``: ``cell ("sed_shank_routed")``
     - ``sed_shank_fast.lib defines no cell sed_shank``
   * - Liberty
     - pins equal the ports of the netlist
     - ``missing_lib_pin``: no pin ``adc_frame``
     - ``sed_shank_fast.lib pins against the ports of sed_shank.v: 1
       missing, such as adc_frame``
   * - Liberty
     - the same, a pin not expected
     - ``extra_lib_pin``: a copy of ``adc_frame`` named ``spare_in``
     - ``sed_shank_fast.lib pins against the ports of sed_shank.v: 1 not
       expected, such as spare_in``
   * - Liberty
     - the functional constraints create a clock on a port
     - ``no_clock``: ``sed_shank_func.sdc`` without ``create_clock``
     - ``sed_shank_func.sdc creates no clock on a port``
   * - Liberty
     - every clock pin has an arc
     - ``clock_without_arcs``: every ``related_pin "clk"`` named
       ``clk_root``
     - ``clock pin clk of sed_shank_slow.lib has no arc``
   * - timing
     - the netlist links from Liberty alone
     - ``unknown_cell``: the first ``sky130_fd_sc_hd__buf_2`` as
       ``sky130_fd_sc_hs__buf_2``
     - ``sed_shank.v has cells that no library of the slow corner
       defines``
   * - timing
     - every name in the constraints matches (log screen)
     - ``unmatched_port``: an input delay on ``no_such_port``
     - the log screen finds the timer's warning that ``no_such_port`` is
       not found
   * - timing
     - the SPEF parses
     - ``truncated_spef``: ``sed_shank_typical.spef`` cut in half
     - the timer's SPEF reader stops on a syntax error at line 443378
   * - timing
     - no loaded driver lacks parasitics
     - ``unannotated_net``: the first net of ``sed_shank_slow.spef``
       left out
     - ``sed_shank_slow.spef leaves 1 loaded drivers without parasitics and
       0 in part``
   * - timing
     - no driver is partly annotated
     - ``partial_net``: one load of a net left out, with its resistors and
       capacitors
     - ``sed_shank_slow.spef leaves 1 loaded drivers without parasitics and
       1 in part, such as _05826_/Y``
   * - timing
     - some path is timed
     - ``no_constraints``: ``sed_shank_shift.sdc`` holding a comment
       alone
     - ``sed_shank typical shift times no path``
   * - manifest
     - every view is there
     - ``missing_spef``
     - ``1 views are missing from ...: sed_top_fast.spef``
   * - manifest
     - no other file is there
     - ``stray_file``: ``sed_shank.lef.orig`` beside the views
     - ``... holds files that are no view: sed_shank.lef.orig``
   * - manifest
     - every file is of a known kind
     - ``unknown_kind``: ``sed_shank.def`` in the folder and the list
     - ``sed_shank.def is of no known view kind``
   * - manifest
     - no view is empty
     - ``empty_gds``
     - ``sed_shank.gds is empty``
   * - manifest
     - the commit can be read
     - ``no_commit``: ``GIT_DIR`` set to a folder that does not exist
     - ``cannot read the commit: Command '['git', 'rev-parse', 'HEAD']'
       returned non-zero exit status 128.``

After the run, the checksums of the 24 good views still matched the
manifest, so no faulty case wrote into them. Each new guard of the case
scripts (a faulty file equal to its good view, and the four layout faults
on a cell that is not there) was seen to fail once on a bad input.

Checks without a faulty case
----------------------------

Six checks guard against the tools rather than against the views, and no
single faulty view reaches them:

* LEF, the placed block sits where the read-back's own DEF puts it, at the
  size of its abstract. The DEF is written from the abstract, and a
  placement sets the lower left corner of the placed outline. A LEF with
  ``ORIGIN 5 5`` still passed.
* Netlist, linking makes a design of the level's name. The linker stops
  first with its own error when the module is missing (seen with
  ``renamed_module``), so the read-back fails, but not on this check.
* Liberty, the wrapper links. With black boxes refused, only a missing cell
  stops the link, and the check before it reports that. A missing pin only
  gets a warning and is caught by the pin comparison (``missing_lib_pin``).
* Liberty, the view has some arc. Every arc ends at a pin, so a view
  without arcs fails first on its clock pin (``clock_without_arcs`` has
  none left).
* Timing, the annotation report gives its count of partly annotated
  drivers, and every name it lists is a pin or port. Both guard against a
  change in the timer's report.

Weaknesses found
----------------

These were seen in probes during the run and are left as they are:

* A duplicated instance passes the netlist read-back, because the linker
  renames the second copy and only warns. In ``sed_shank.v`` the timing
  read-back then fails on the second driver's parasitics, but in
  ``sed_shank.pg.v`` (``ANTENNA_1`` twice) every read-back passes.
* A LEF with ``ORIGIN 5 5`` passes every read-back. No read-back compares
  the pin shapes of a LEF with the GDS, so pins moved against the layout
  go unnoticed.
* The partly annotated driver of ``partial_net`` is also counted among the
  drivers without parasitics, so the message counts it twice.

Not run
-------

``make signoff`` and ``make ci`` were not run, because neither reads the
hand-off. Every case was read back only by the check it targets, not by
all of ``make handoff``. The faulty cases use one level each, and the
other level's views go through the same code.
