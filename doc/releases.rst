Releases
========

The dscd block has been released five times. Every release is one routed
layout of the same flat sky130hd block, and each one is rebuilt from its
own commit with the flow and sign-off configuration of that commit. Main is
release 1.4, and builds release 1.3 as well.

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
       ``runs/release_1.3.rst``). Main rebuilds it, in a clone beside the
       checkout, with ``make signoff RELEASE=1.3 SIGNOFF_FLAGS=--release``.
   * - 1.4
     - main
     - A metal-only ECO on the routed block of release 1.3, made from 12 of
       its spare cells: ``ERROR_RC`` at 0x06 reads and clears the AXI error
       flag, the flag is kept through a memory-port reset, and
       ``CONFIG[7:0]`` reads version 3. Signed off at both grades with
       ``signoff/dscd90_eco.toml`` and ``signoff/dscd_eco.toml``
       (``runs/release_1.4.rst``). Main builds it with ``make signoff
       SIGNOFF_FLAGS=--release``, whose default is ``RELEASE = 1.4``.

Rebuilding an older release
---------------------------

Each older release is rebuilt in a clone of its own outside ``/work``, for
example under ``/var/tmp``. Inside ``/work`` the sign-off command's lock
check compares the checkout's limits and testbench with the locked copies,
and those now belong to the newest release. The testbench in ``tb/`` at
each older commit differs from the locked one (at af9f34f it is still the
release 1.1 bench, and the release 1.2 bench is a patch in ``eco/``), so
the lock check would fail although nothing in that release changed. The lock of each older release was compared when it was
released, and the limit copies under ``signoff/`` at its commit stand.
Outside ``/work`` the lock check has nothing to compare and reads N/A.

Note that the READMEs at these commits still say to clone beside the
project's checkout so that the locked limits are read. That held while the
release was the newest one, and no longer does.

Keep the Makefile's default thread count (``THREADS = 6`` at all three
commits). The thread count is part of the synthesis stamp, and the clean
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

Releases 1.3 and 1.4 on main
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Main holds both, so they are signed off in a clone beside the checkout,
where the lock check compares the limits and the testbench with the locked
copies. ``make signoff`` with the default ``RELEASE = 1.4`` builds release
1.3's layout to GDS, applies the patches in ``eco/`` to copies, synthesizes
the patched RTL, runs the ECO on the routed block and builds the changed
block's views. It then proves the ECO netlist equal to the patched RTL, runs
the patched unit benches and the cover point of the same-cycle clear, and
signs off the changed block at each grade with ``signoff/dscd90_eco.toml``
and ``signoff/dscd_eco.toml``. ``RELEASE=1.3`` signs off the frozen layout
with the base configurations ``signoff/dscd90.toml`` and
``signoff/dscd.toml``::

    git clone /work/main /work/dscd-release
    cd /work/dscd-release
    make signoff SIGNOFF_FLAGS=--release SIGNOFF_GRADES=90
    make signoff RELEASE=1.3 SIGNOFF_FLAGS=--release SIGNOFF_GRADES=90

Tried
-----

Each instruction was tried as a new user would, in a fresh clone under
``/var/tmp`` that was deleted afterwards. The lock check ran as
``signoff run CONFIG --only lock --out DIR``, with the 90 MHz configuration
of the commit, or ``signoff/dscd.toml`` for release 1.0, which has no other.
Its line reads N/A, with the note that there are no locked copies to
compare, and the run then ends ``SIGNOFF FAIL``, because a run that judges
nothing fails. The first build step, ``make synth``, ran under
``nice`` with ``THREADS=3`` instead of the default 6 to stay within the
cores we had, so its netlists were not compared with the release builds
byte for byte. Their cell counts and areas equal the synthesis figures in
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
