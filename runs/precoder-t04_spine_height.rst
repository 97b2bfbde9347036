t04: spine height
=================

The partition's placed views grew to 149.74 x 150.12 um, against the 104 um
of the plan, and the top's outline grew with them to 636.6 um wide. The spine
then holds the same logic over 40% more length, so four heights were placed
beside the planned 150 rows (40.5 um) to see whether the spine could shrink.

Results
-------

All runs take the same netlist (50,406 cells) and the partition's placed
views. Congestion is the estimate of a global route after detailed placement.

.. list-table::
   :header-rows: 1

   * - run
     - rows
     - spine (um)
     - rows filled
     - tracks over 115%
     - WNS (ps)
     - TNS (ps)
   * - t04a
     - 110
     - 29.7
     - 55.2%
     - 335
     - -241.6
     - -25,582
   * - t04b
     - 130
     - 35.1
     - 46.5%
     - 797
     - -83.3
     - -2,247
   * - t04c
     - 140
     - 37.8
     - 42.9%
     - 348
     - -120.0
     - -11,839
   * - t05
     - 150
     - 40.5
     - 40.3%
     - 102
     - -176.6
     - -21,676
   * - t04d
     - 160
     - 43.2
     - 37.7%
     - 353
     - -187.0
     - -20,508

Every failing path lies inside ``u_dft_row`` and ``u_dft_column``, from
stage 3 to stage 4 of ``dft8``, 20 to 31 cells deep. Their slack moves by
160 ps from one placement to the next with no order in the height, so the
table decides nothing on timing. The planned height crowds the global route
least, and leaves the most room for the clock tree and timing repair.

Decision
--------

The spine stays at 150 rows. A shorter spine saves 1.8% of the outline at
130 rows and should be tried again once the DFT stages meet timing.
