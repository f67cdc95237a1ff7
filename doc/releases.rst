Releases
========

The dscd block has been released six times, and main holds release 2.1.
Releases 1.0 to 1.4 are each one routed layout of the same flat sky130hd
block, and each one is rebuilt from its own commit with the flow and
sign-off configuration of that commit. Releases 2.0 and 2.1 each have two
layouts of one RTL, the standard outline and the compact outline.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it is
   * - 1.0
     - 61ae294
     - The first layout, signed off at 78.75 MHz alone with
       ``signoff/dscd.toml`` (SIGNOFF PASS, 32 checks). The layout is the
       one that 135ed0b builds, and 61ae294 holds its release record
       (``runs/release_1.0.rst``).
   * - 1.1
     - 47ef4ee
     - The 90 MHz speed grade added to the 78.75 MHz one. One layout (run
       90d) serves both grades and was signed off with
       ``signoff/dscd90.toml`` and ``signoff/dscd.toml`` (SIGNOFF PASS, 32
       checks each). The release runs were made at 94665e3 (90 MHz) and
       f5e1ab8 (78.75 MHz), whose layout inputs equal those of 47ef4ee
       (``runs/release_1.1.rst``).
   * - 1.2
     - af9f34f
     - A functional ECO of 50 cells on the routed block of release 1.1,
       which adds the read-to-clear ``STATUS_DROPS_RC`` at 0x05, and
       ``CONFIG[7:0]`` reads version 2. Signed off at both grades with
       ``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml`` (SIGNOFF
       PASS, 33 checks each, ``runs/release_1.2.rst``).
   * - 1.3
     - e1d5314
     - The read-to-clear of release 1.2 written into the RTL, testbench and
       cases, and a new layout with 55 spare groups and 117 spare flops.
       Signed off at both grades with ``signoff/dscd90.toml`` and
       ``signoff/dscd.toml`` (SIGNOFF PASS, 32 checks each,
       ``runs/release_1.3.rst``). Rebuilt at 61907e2 with ``RELEASE=1.3``.
   * - 1.4
     - 61907e2
     - A metal-only ECO on the routed block of release 1.3, made from 12 of
       its spare cells: ``ERROR_RC`` at 0x06 reads and clears the AXI error
       flag, the flag is kept through a memory-port reset, and
       ``CONFIG[7:0]`` reads version 3. Signed off at both grades with
       ``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml`` (SIGNOFF
       PASS, 33 checks each, ``runs/release_1.4.rst``). The release runs
       were made at 5e7fe0d. The commits after it, up to 61907e2, change
       run records, excerpts and documents only.
   * - 2.0
     - b3a8700
     - Release 1.4's change written into the RTL, testbench and unit
       benches, and the RTL proved equivalent to the release 1.4 ECO netlist
       (``make equivalence-release``). The patches, ECO scripts and ECO
       configurations leave main. Ports and registers are those of release
       1.4, and ``CONFIG[7:0]`` still reads version 3. The standard outline is a new layout on release 1.3's
       outline, macro places, grid and spare plan, with every pin placed
       from a committed plan equal to release 1.3's pins. The compact
       outline is a derivative of the same RTL on a smaller die, with the
       same ports and pin order. Each outline has a sign-off configuration
       at each grade (``signoff/dscd90.toml`` and ``signoff/dscd.toml``,
       ``signoff/dscd90_compact.toml`` and ``signoff/dscd_compact.toml``).
       The release runs were made at f068510, 1813eba (standard) and
       4e56b0b (compact), whose layout inputs equal those of b3a8700
       (``runs/release_2.0.rst``).
   * - 2.1
     - main
     - Three faults repaired in the RTL: the write master asserts WVALID
       without waiting for AWREADY, the parser loses only the beats still
       in the stream FIFO at ``rst_rx_n``, and a last beat without words is
       no drop. One new layout of each outline on release 2.0's outlines,
       pin plans and macro places. Ports and registers are unchanged, and
       ``CONFIG[7:0]`` reads version 3. The standard outline is signed
       off at both grades (SIGNOFF PASS, 32 checks each, release runs at
       56aa6f0), and so is the compact outline (SIGNOFF PASS, 32 checks
       each, release runs at c273a2a, whose layout inputs equal those of
       56aa6f0), with its clk_core insertion, skew and gate cluster place
       still missed and listed (``runs/release_2.1.rst``). Commit 168eb04
       recodes the test case ``widths`` with BP at each line's start and
       adds the sign-off fault ``bp_line_start_bench``; all four
       configurations passed sign-off again there on the same layouts.

Rebuilding an older release
---------------------------

Each older release is rebuilt in a clone of its own outside ``/work``, for
example under ``/var/tmp``. Inside ``/work`` the sign-off command's lock
check compares the checkout's limits and testbench with the locked copies,
and those now belong to the newest release. The testbench in ``tb/`` at
each older commit differs from the locked one (at af9f34f it is still the
release 1.1 bench with the release 1.2 bench as a patch in ``eco/``, and at
61907e2 the release 1.3 bench with release 1.4's as a patch), so the lock
check would fail although nothing in that release changed. The lock of
each older release was compared when it was released, and the limit copies
under ``signoff/`` at its commit stand.
Outside ``/work`` the lock check has nothing to compare and reads N/A.

Note that the READMEs at these commits still say to clone beside the
project's checkout so that the locked limits are read. That held while the
release was the newest one, and no longer does.

Keep the Makefile's default thread count (``THREADS = 6`` at every
commit above). The thread count is part of the synthesis stamp, and the clean
clones that rebuilt the final DEF and GDS byte for byte ran at the default.

The build from synthesis to the views takes about 11 minutes on 6 cores,
and the release sign-off of one grade about 98 minutes more on 7 cores.

Release 1.0
~~~~~~~~~~~

The README at 61ae294 signs the layout off through ``make signoff`` with
the release bars, and the ``signoff`` target builds the GDS and views first.
It runs ``signoff/dscd.toml`` at 78.75 MHz, the only grade of this release::

    git clone /work/main /var/tmp/dscd-1.0
    cd /var/tmp/dscd-1.0
    git checkout 61ae294
    make gds views
    make signoff SIGNOFF_FLAGS=--release

Release 1.1
~~~~~~~~~~~

Commit 47ef4ee builds the layout of release 1.1, but its README still
describes release 1.0, and its ``make signoff`` runs only
``signoff/dscd.toml`` in the form that it had before the speed grades. The
90 MHz configuration (``signoff/dscd90.toml``) and ``design90.json`` were
added after it. We therefore rebuild release 1.1 at 94665e3, the 90 MHz
release run's commit. It changes no input of the layout, differs from the
78.75 MHz run's commit f5e1ab8 only in rows of ``runs/signoff.csv`` that
the 78.75 MHz configuration does not read, and signs off every grade of
``SIGNOFF_GRADES`` (90 and 78.75 by default) on the one layout::

    git clone /work/main /var/tmp/dscd-1.1
    cd /var/tmp/dscd-1.1
    git checkout 94665e3
    make gds views
    make signoff SIGNOFF_FLAGS=--release

Add ``SIGNOFF_GRADES=90`` or ``SIGNOFF_GRADES=78.75`` to sign off one grade.
Note that ``RELEASE=1.1`` is a setting of later Makefiles (af9f34f and on)
and does nothing at 47ef4ee or 94665e3.

Release 1.2
~~~~~~~~~~~

The README at af9f34f gives one command. ``make signoff`` with the default
``RELEASE = 1.2`` builds the frozen layout of release 1.1 to GDS, applies the
patches in ``eco/``, synthesizes the patched RTL, runs the ECO, builds the
changed block's views and proves the ECO netlist equal to the patched RTL.
It then signs off the changed block at both grades with
``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml``::

    git clone /work/main /var/tmp/dscd-1.2
    cd /var/tmp/dscd-1.2
    git checkout af9f34f
    make signoff SIGNOFF_FLAGS=--release

Release 1.3
~~~~~~~~~~~

Release 1.3 is rebuilt at 61907e2, the last commit that holds both release
1.3 and release 1.4. There ``RELEASE=1.3`` builds the frozen layout to GDS
and signs it off at both grades with the base configurations
``signoff/dscd90.toml`` and ``signoff/dscd.toml``::

    git clone /work/main /var/tmp/dscd-1.3
    cd /var/tmp/dscd-1.3
    git checkout 61907e2
    make signoff RELEASE=1.3 SIGNOFF_FLAGS=--release

The release 1.4 runs rebuilt release 1.3's final DEF (69da218d) and GDS
(91bd7f0a) byte for byte (``runs/release_1.4.rst``). The base configurations at 61907e2 differ from
those of e1d5314 by one crossing entry, the write master's error level,
which moved from the common settings to each release's shared settings.
They were not run in full at 61907e2. The release 1.4 clones ran them with
``--only lock,rebuilt,design,crossings,structure,equiv`` and passed 6 of 6
checks at each grade.

Release 1.4
~~~~~~~~~~~

Release 1.4 is rebuilt from its own commit 61907e2, whose ``make signoff``
defaults to ``RELEASE = 1.4``. It builds release 1.3's layout to GDS,
applies the patches in ``eco/`` to copies under ``build/eco/src``,
synthesizes the patched RTL, runs the ECO on the routed block and builds
the changed block's views. It then proves the ECO netlist equal to the
patched RTL, runs the patched unit benches and the cover point of the
same-cycle clear, and signs off the changed block at each grade with
``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml``::

    git clone /work/main /var/tmp/dscd-1.4
    cd /var/tmp/dscd-1.4
    git checkout 61907e2
    make signoff SIGNOFF_FLAGS=--release

The grades can also run side by side in two clones, one grade each with
``SIGNOFF_GRADES``. Two sign-off runs that reach their routing checks
together can exceed the machine's memory, so the second should start when
the first is past its routing check.

Release 2.0
~~~~~~~~~~~

Commit b3a8700 holds release 2.0's layouts and records. Each outline and
grade is signed off in a clone of its own::

    git clone /work/main /var/tmp/dscd-2.0
    cd /var/tmp/dscd-2.0
    git checkout b3a8700
    make signoff OUTLINE=standard SIGNOFF_GRADES=90 SIGNOFF_FLAGS=--release

with ``OUTLINE=compact`` and ``SIGNOFF_GRADES=78.75`` for the others. Its
testbench is the one locked before release 2.1, so the lock check outside
``/work`` reads N/A as for the older releases. This instruction was not
tried.

Tried
-----

Each instruction for releases 1.0 to 1.2 was tried as a new user would, in a
fresh clone under ``/var/tmp`` that was deleted afterwards. The lock check
ran as ``signoff run CONFIG --only lock --out DIR``, with the 90 MHz
configuration of the commit, or ``signoff/dscd.toml`` for release 1.0, which
has no other. Its line reads N/A, with the note that there are no locked
copies to compare, and the run then ends ``SIGNOFF FAIL``, because a run
that judges nothing fails. The first build step, ``make synth``, ran under
``nice`` with ``THREADS=3`` instead of the default 6 to stay within the
cores we had, so its netlists were not compared with the release builds byte
for byte. Their cell counts and areas equal the synthesis figures in
``runs/speed_grade_90.rst`` (56,528 cells for release 1.0, 58,427 for run
90d).

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - configuration
     - lock verdict
     - first step
     - time
     - date
   * - 1.0
     - 61ae294
     - ``signoff/dscd.toml``
     - N/A
     - ``make synth`` passed, 56,528 cells, 3,198,441.5 um2
     - 22 s
     - 2026-12-25
   * - 1.1
     - 47ef4ee
     - ``signoff/dscd90.toml``
     - SIGNOFF ERROR, no such file
     - ``make synth`` passed, 58,427 cells, 3,203,597.7 um2
     - 24 s
     - 2026-12-25
   * - 1.1
     - 47ef4ee
     - ``signoff/dscd.toml``
     - N/A
     - not repeated
     -
     - 2026-12-25
   * - 1.1
     - 94665e3
     - ``signoff/dscd90.toml``
     - N/A
     - ``make synth`` passed, netlist equal to that of 47ef4ee
     - 27 s
     - 2026-12-25
   * - 1.2
     - af9f34f
     - ``signoff/dscd90_eco.toml``
     - N/A
     - ``make synth`` passed, 58,427 cells, netlist equal to that of 47ef4ee
     - 22 s
     - 2026-12-25

No full rebuild was run, so the layouts, views and release verdicts were
not reproduced by these tries. The 78.75 MHz configurations of releases
1.1 (at 94665e3) and 1.2 were not tried. The command output is in
``tools/excerpts/release_rebuilds.txt``.

Releases 1.3 and 1.4 were tried up to synthesis at 61907e2, one after the
other, each in a fresh clone under ``/tmp`` with its ``build`` folder
linked to a folder outside the clone. Both ran at the default thread count
and at make's default grade (90 MHz), and the clones and build folders
were deleted afterwards. For release 1.4 we ran the two targets of
``eco/eco.mk`` and ``eco/signoff.mk`` that apply the patches to copies and
synthesize the patched RTL. The lock check and the layout stages were not
run, so neither layout nor any release verdict was reproduced.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - command
     - result
     - time
     - date
   * - 1.4
     - 61907e2
     - ``make eco-src eco-synth``
     - ``eco/rtl.patch``, ``eco/tb.patch`` and ``eco/unit.patch`` applied
       exactly, and the patched RTL synthesized to 58,209 cells and 9
       macros, 3,201,410.6 um2 (58,411 cells summed over the unit
       syntheses in ``build/eco/synth/cell_counts.txt``)
     - 24 s
     - 2026-12-25
   * - 1.3
     - 61907e2
     - ``make synth RELEASE=1.3``
     - synthesized to 58,460 cells and 9 macros, 3,202,332.7 um2 (58,604
       cells summed over the unit syntheses in
       ``build/synth/cell_counts.txt``)
     - 24 s
     - 2026-12-25

The release 1.3 netlist has the cell count that ``runs/release_1.3.rst``
gives after synthesis, and the patched netlist the count that
``runs/release_1.4.rst`` gives for the patched RTL. Neither netlist was
compared with the release builds byte for byte.
