Runs
====

Each row is one run of the flow that decided something. Slacks are in ps at SS
with 5% OCV and 30 ps of setup uncertainty, in the func mode unless the row
says otherwise. Area is the standard-cell area of the level, taps and fill
aside. A dash marks a figure that the run's last stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area um\ :sup:`2`
   * - 001
     - 49f4e60
     - partition
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,896
   * - 001
     - 49f4e60
     - top
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 2,145
   * - 002
     - 49f4e60
     - partition
     - detailed placement
     - +45
     - 0
     - \-
     - \-
     - \-
     - 4,744
   * - 002
     - 49f4e60
     - top
     - detailed placement
     - +56
     - 0
     - \-
     - \-
     - \-
     - 2,849
   * - 003
     - a2b52cd
     - partition
     - clock tree and repair
     - +24
     - 0
     - +10
     - \-
     - \-
     - \-
   * - 004
     - a2b52cd
     - partition
     - detailed route
     - +26
     - 0
     - +10
     - 0
     - 0 (612 before)
     - 4,778
   * - 005
     - 3dce8dc
     - partition
     - sign-off, PASS
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 006
     - 844e3c4
     - top
     - detailed route
     - +39
     - 0
     - +10
     - 0
     - 0
     - 3,274
   * - 007
     - fe5be33
     - top
     - clock tree centred in the partitions' window
     - +68
     - 0
     - +10
     - 0
     - 0
     - 3,349
   * - 008
     - fe5be33
     - partition
     - clean rebuild, sign-off PASS
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 008
     - fe5be33
     - top
     - clean rebuild, sign-off FAIL in ir only
     - +68
     - 0
     - +10
     - 0
     - 0
     - 3,349
   * - 009
     - 8ff3e00
     - top
     - sign-off, PASS
     - +63
     - 0
     - +11
     - 0
     - 0
     - 3,295
   * - 010
     - 7c8ce14
     - top
     - sign-off, FAIL in record only
     - +111
     - 0
     - +6
     - 0
     - 0
     - 2,742
   * - 011
     - 96b6df7
     - top
     - sign-off, FAIL in levels and record only
     - +78
     - 0
     - +9
     - 0
     - 0
     - 3,152
   * - 012
     - 764b86e
     - top
     - clock tree, 20 scan chains
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - 013
     - 687bb78
     - partition
     - clean rebuild, sign-off PASS
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 013
     - 687bb78
     - top
     - clean rebuild, sign-off PASS, release 1.0
     - +15
     - 0
     - +5
     - 0
     - 0
     - 2,727
   * - 014
     - 7b9f71c
     - top
     - logic ECO on release 1.0's routed top, to GDS
     - +63
     - 0
     - +13
     - 0
     - \-
     - 2,794
   * - 015
     - 466f736
     - top
     - clean rebuild with the ECO, sign-off PASS, release 1.1
     - +63
     - 0
     - +13
     - 0
     - 0
     - 2,794
   * - 016
     - f323aa4
     - partition, 1.1 GHz
     - detailed placement
     - +51
     - 0
     - \-
     - \-
     - \-
     - 4,606
   * - 016
     - f323aa4
     - top, 1.1 GHz
     - detailed placement
     - +61
     - 0
     - \-
     - \-
     - \-
     - \-
   * - 018
     - f323aa4
     - partition, 1.1 GHz
     - sign-off, port buffer missed
     - +31
     - 0
     - +8
     - 0
     - 0
     - 4,795
   * - 018
     - f323aa4
     - top, 1.1 GHz
     - sign-off, pins moved
     - +45
     - 0
     - +4
     - 0
     - 0
     - 2,771
   * - 018
     - ffc9d4b
     - partition, 1.1 GHz
     - sign-off PASS but the record
     - +35
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 018
     - ffc9d4b
     - top, 1.1 GHz
     - sign-off PASS but the record, window missed by 0.3 ps
     - +39
     - 0
     - +7
     - 0
     - 0
     - 2,740
   * - 018
     - acaad17
     - top, 1.1 GHz
     - sign-off PASS but the record, window met
     - +74
     - 0
     - +5
     - 0
     - 0
     - 2,740
   * - 019
     - acaad17
     - partition, 1.1 GHz
     - clean rebuild, sign-off PASS
     - +35
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 019
     - acaad17
     - top, 1.1 GHz
     - clean rebuild, sign-off PASS, release 1.2
     - +74
     - 0
     - +5
     - 0
     - 0
     - 2,740
   * - 020
     - 34e6144
     - top, release 1.1
     - run 019's layout signed off again with the new partition model, sign-off PASS
     - +63
     - 0
     - +13
     - 0
     - 0
     - 2,794
   * - 021
     - 43d7bbe
     - partition
     - clean rebuild, sign-off PASS, release 1.3
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 021
     - 43d7bbe
     - top, release 1.1
     - clean rebuild, sign-off PASS, release 1.3
     - +63
     - 0
     - +13
     - 0
     - 0
     - 2,794
   * - 021
     - 43d7bbe
     - partition, 1.1 GHz
     - clean rebuild, sign-off PASS, release 1.3
     - +35
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 021
     - 43d7bbe
     - top, 1.1 GHz
     - clean rebuild, sign-off PASS, release 1.3
     - +74
     - 0
     - +5
     - 0
     - 0
     - 2,740
   * - 024
     - aad9b21
     - partition
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.4
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 024
     - aad9b21
     - top, release 1.1
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.4
     - +65
     - 0
     - +14
     - 0
     - 0
     - 2,800
   * - 024
     - aad9b21
     - partition, 1.1 GHz
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.4
     - +36
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 024
     - aad9b21
     - top, 1.1 GHz
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.4
     - +46
     - 0
     - +9
     - 0
     - 0
     - 2,751
   * - 025
     - f672816
     - partition
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.5
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 025
     - f672816
     - top
     - new layout and crosstalk ECO, clean rebuild, sign-off PASS, release 1.5
     - +94
     - 0
     - +11
     - 0
     - 0
     - 2,903
   * - 025
     - f672816
     - partition, 1.1 GHz
     - crosstalk ECO, clean rebuild, sign-off PASS, release 1.5
     - +36
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 025
     - 3a358f7
     - top, 1.1 GHz
     - new layout and crosstalk ECO, sign-off PASS, release 1.5
     - +45
     - 0
     - +8
     - 0
     - 0
     - 2,895

   * - 026
     - 9bedcae
     - partition
     - clean rebuild, sign-off PASS, release 1.6
     - +29
     - 0
     - +10
     - 0
     - 0
     - 4,778
   * - 026
     - 9bedcae
     - top
     - new allocator, new layout and crosstalk ECO, clean rebuild, sign-off PASS, release 1.6
     - +48
     - 0
     - +12
     - 0
     - 0
     - 3,043
   * - 026
     - 9bedcae
     - partition, 1.1 GHz
     - clean rebuild, sign-off PASS, release 1.6
     - +36
     - 0
     - +9
     - 0
     - 0
     - 4,775
   * - 026
     - 9bedcae
     - top, 1.1 GHz
     - new allocator, new layout and crosstalk ECO, clean rebuild, sign-off PASS, release 1.6
     - +44
     - 0
     - +9
     - 0
     - 0
     - 3,057
   * - 027
     - ed93f89
     - partition
     - announced batches, new layout and crosstalk ECO, sign-off PASS, release 1.7
     - +26
     - 0
     - +11
     - 0
     - 0
     - 4,822
   * - 027
     - ed93f89
     - top
     - counted allocator, new layout and crosstalk ECO, sign-off PASS, crosstalk bound and four-state power-down missed, release 1.7
     - +49
     - 0
     - +12
     - 0
     - 0
     - 2,824
   * - 027
     - ed93f89
     - partition, 1.1 GHz
     - announced batches, new layout and crosstalk ECO, sign-off PASS, release 1.7
     - +23
     - 0
     - +9
     - 0
     - 0
     - 4,835
   * - 027
     - ed93f89
     - top, 1.1 GHz
     - counted allocator, new layout and crosstalk ECO, sign-off PASS, crosstalk bound and partition clock pins missed, release 1.7
     - +33
     - 0
     - +9
     - 0
     - 0
     - 2,857
   * - 028
     - 8f63838
     - partition
     - chains end on reset flops, new layout and crosstalk ECO, sign-off PASS, release 1.8
     - +24
     - 0
     - +10
     - 0
     - 0
     - 4,835
   * - 028
     - 8f63838
     - top
     - late credit, partition clock branch, new layout and crosstalk ECO, sign-off PASS, every project check passed
     - +52
     - 0
     - +11
     - 0
     - 0
     - 2,772
   * - 028
     - 8f63838
     - partition, 1.1 GHz
     - chains end on reset flops, new layout and crosstalk ECO, sign-off PASS, release 1.8
     - +26
     - 0
     - +10
     - 0
     - 0
     - 4,834
   * - 028
     - 8f63838
     - top, 1.1 GHz
     - late credit, partition clock branch, new layout and crosstalk ECO, sign-off PASS, every project check passed
     - +33
     - 0
     - +7
     - 0
     - 0
     - 2,986

Records:

.. toctree::
   :maxdepth: 1

   001-first-synthesis
   002-first-placement
   003-partition-clock-tree
   004-partition-routing
   005-partition-signoff
   006-top-floorplan-and-grid
   007-top-clock-tree
   008-clean-rebuild
   009-top-static-drop
   010-top-cell-growth
   011-top-drop-margin
   012-balanced-scan-chains
   013-release
   014-eco
   015-release
   016-grade-placement
   017-flat-timer
   018-grade-closure
   019-release
   020-timing-model
   021-release
   022-crosstalk-eco
   023-release
   024-release
   025-release
   026-release
   027-release
   028-release
