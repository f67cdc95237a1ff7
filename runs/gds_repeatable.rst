Repeatable GDS
==============

``flow/gds.py`` streams the routed DEF (``build/flow/final.def``) with the
kit's cell layouts and the SRAM's own GDS into ``build/flow/final.gds``.
Until now the stream writer put the time of writing into the library
header and into every structure. Two builds of release 1.0 from the same
commit gave the same final DEF (SHA-256 7edd5cd3...) and GDS files of the
same size, but different SHA-256 sums (e8cf6dd8... and 2c103036...), so the
release record could not name the GDS by its checksum.

The writer now leaves the time fields of ``BGNLIB`` and ``BGNSTR`` at zero.
Nothing else in the stream changes.

Check on the release layout
---------------------------

We copied the final DEF and the run-time LEF of the release layout (commit
135ed0b) into a build folder and ran the ``final.gds`` step of the Makefile
by hand, with the same arguments, four times. Each merge takes about 9 s
and 0.7 GB.

.. list-table::
   :header-rows: 1

   * - stream
     - SHA-256
   * - release build, with write times
     - 2c1030365471d5ca...
   * - old script, first merge
     - ecacfd806aa9ff0f...
   * - old script, second merge
     - 66b1d62673683892...
   * - new script, first merge
     - 5c775434b796cee792a0289600c4af41181ef2d9fa52648e4ffa48cd5e8600f2
   * - new script, second merge
     - 5c775434b796cee792a0289600c4af41181ef2d9fa52648e4ffa48cd5e8600f2

Every stream is 145,032,458 bytes long. A scratch comparison in the build
folder walked the release GDS and the new one record by record and counted
the shapes on each layer with KLayout, per cell and flattened from the top::

    records 14371710: 0 differ outside timestamps, 424 timestamp records differ
    top dscd / dscd, cells 423 / 423, layers 51 / 51
    SAME

So the two hold the same 423 cells and the same shapes on all 51 layers,
and differ only in the 424 time stamps (one library header and 423
structures). The same comparison on a copy with one met2 wire removed from
the top cell reported ``69/20 ... 312401 / 312400 ... DIFFERS`` and failed.
No XOR was run, since a record stream equal outside the time fields
already holds the same geometry. Magic reads a stream written with zero
time fields without a warning (tried on one kit cell).

Repeating the checksum
----------------------

``make gds`` from a given commit writes ``build/flow/final.gds``, and
``sha256sum build/flow/final.gds`` then gives the same sum on every
rebuild whose final DEF is the same. The kit's cell GDS and the SRAM GDS
are read from ``$PDK_ROOT``, so the sum also depends on the installed kit.
On release 1.0's layout it is 5c775434... (above), and the release
record's 2c103036... belongs to the stream written with times. The
checksum of the whole flow still rests on the layout tool giving the same
DEF from the same inputs, which the release run showed once.
