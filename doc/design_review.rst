Design review
=============

The plan was reviewed before design work by working concrete cases through
it. A second reading of the plan and the
requirements added the cases S1 to S3. Each row gives the failing case, its
severity, the fix that the specification now carries, and the test or run
that covers it. Bench runs are named as in :doc:`verification`, model tests
as in ``model/test_model.py``. Where a run has not been made yet the status
column says so.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A three-multiplication complex product needs x_r + x_i. For
       x = 0.5 + j0.5 that is 1.0, which wraps to -1.0 in 16 bits, so r' and
       x' change sign. Four multiplications instead need 12 products and
       5,376 cycles for 64 snapshots, more than a chirp.
     - serious
     - Rotator multipliers are 17 x 17 behind a registered pre-add stage, and
       the boundary processor hands over the sums and differences of the
       parts of s. ROT_MULTS = 6 uses four multiplications at 16 x 16.
     - model test of three against four multiplications with 17-bit sums;
       bench run ``o1`` (x = 0.5 + j0.5 with abs(s) = 1, R parts at both
       ends of their range)
   * - O2
     - With one interferer, x_ref = j x1, back-substitution gives w = j, and
       y = x_ref - w^H x doubles the interferer. A model with the same
       formula passes.
     - serious
     - y = x_ref - sum of w_k x_k with no conjugate; WEIGHT holds those w.
     - model test with x_ref = j x1; bench run ``depth``, judged against the
       specification's 30 dB depth from the outputs alone
   * - E1
     - After idle the chirp buffer's root gate opens one edge after the first
       transfer, so port B misses the accept cycle and the first snapshot
       pairs the sample with a stale word.
     - serious
     - Port B reads after the accept from the registered bin and channel
       (two cycles after it, since the input is registered), port A writes one
       cycle later, and gates open from a
       registered transfer.
     - bench run ``workload`` (3,000 idle cycles, then two chirps, on RTL;
       on gates with the netlist runs of sign-off)
   * - E2
     - A tag error at bin 300 of chirp 0 leaves bins 300 to 511 unwritten,
       and chirp 1 reads never-written words into the output and into R.
     - serious
     - A chirp cut short makes the next chirp's previous chirp absent: its
       previous samples read as zero and it stores no training snapshots.
     - bench run ``tagerr`` (tag error in the first chirp after reset); gate
       simulation from random starts
   * - E3
     - A chirp start at cycle 2,096 or 3,896 meets an array that needs 3,934
       cycles. Back-substitution mixes two states of R, and the new chirp
       writes the training half that the array reads.
     - serious
     - The array finishes its set, the new chirp stores no training
       snapshots (its previous chirp is absent), the weight swap waits for a
       complete chirp, and STATUS.LATE is set (see S3).
     - bench run ``late``
   * - E4
     - DIAG_LOAD = 0 and a dead channel give a = 0 on a row, so c = s = 0 and
       the rows below never see data again.
     - serious
     - a = 0 gives the identity rotation (c = 1, s = 0, r' = 0, reciprocal
       0).
     - model test of the identity rotation; bench run ``deadchan``
   * - E5
     - cfg_rst_n falls after the clk side's first synchronizer stage took
       cfg_req. The requester's address and data then change while the clk
       side samples them, and a mixed write lands.
     - serious
     - cfg_we, cfg_addr and cfg_wdata are held in cfg_clk flops that
       cfg_rst_n does not clear, the clk side takes only that copy, and an
       access already across completes without cfg_ack.
     - bench run ``reset_cfg`` (cfg_rst_n at each clk cycle of the
       synchronizer window, read back old or new value, never a mix)
   * - B1
     - The plan's contents give at least 3,500 scan flops and fifteen
       multipliers, about 36,000 to 40,000 placed cells, so a 2,030 x 1,355 um
       core reads 59%. SRAM inputs need 0.85 to 1.03 ns of hold at the slow
       corner.
     - serious
     - Count by unit at first synthesis, set ROT_MULTS, size the core at
       RTL freeze for 53% with the ECO's 2%, correct the planned size if it
       stays off. Tap the macro clocks about 0.8 ns early.
     - first synthesis and placement counts in ``runs/``; hold slack on SRAM
       inputs at every corner in the sign-off of run 05 (met, with the macro
       clock pins 0.75 to 1.10 ns ahead of their rows' flops)
   * - B2
     - cfg_ inputs with 10 ns of input delay sampled straight into clk flops
       under a 7.0 ns bound fail by about 3.6 ns on 42 paths, and cfg_rdata
       by about 3.8 ns on 32.
     - serious
     - Every cfg_ input is registered on cfg_clk at the port, cfg_rdata and
       cfg_ack come from cfg_clk registers, and only held registers cross.
     - ``signoff run --early`` (sdc, constrained) on the placed database;
       slack in func at both corners at sign-off
   * - B3
     - From a south-middle clock pin to the training row is about 2,250 um.
       Trunk buffers every 100 um give 3.5 ns of insertion.
     - serious
     - Budget 0.36 ns root, at most 1.6 ns for a scripted trunk with buffers
       every 200 to 250 um, at most 0.55 ns local. No leaf gates on macro
       clocks or capture flops.
     - insertion delay script at every corner and mode (``make
       check-insertion``): 2.871 ns at most at the slow corner in run 08
       (2.747 ns in run 07, 2.284 ns in run 05). The local levels outgrew
       their 0.55 ns, so the budget by level is set again from run 08's tree
       in the specification (Clocks), at 2.95 ns in total
   * - B4
     - a = lambda r^2 + abs(x)^2 puts a second multiply in series, and the
       interpolation add needs its own register, so the stage plan reads 15
       cycles, over the 14-cycle bound.
     - serious
     - lambda a is kept per row from the previous update, the interpolation
       add is folded into its multiplier, and the stages are listed by
       register (12).
     - RTL assertion of the 14-cycle return in ``stap_boundary``, exercised
       in every bench run
   * - B5
     - Fed along the whole TopMetal1 pins, the block drops about 0.02%, so
       the 3% check passes whatever the grid is and tells the chip top
       nothing.
     - moderate
     - Feed only at the chip top's TopMetal2 strap crossings at a stated
       pitch, and give the block's drop in the integration notes.
     - sign-off ir with power.sources at those points
       (``signoff/stap.sources.toml``, straps every 150 um for each net):
       0.08% on VDD and 0.19% on VSS in run 05, against the 3% limit
   * - S1
     - FORGET goes from 0.90 to 0.99 between chirps. A row kept as
       lambda r^2 carries the old factor into the next update, so a zero
       snapshot moves a weight from 1.00 to 1.10, and later quiet snapshots
       keep the error.
     - serious
     - Each row keeps a itself. lambda a (and sqrt(lambda) r, lambda r) are
       formed with the set's FORGET before the row's first update of a set
       and after each update. Frame start sets a = DIAG_LOAD^2.
     - model test of a FORGET change followed by zero snapshots; bench run
       ``frame``
   * - S2
     - After a tag error in chirp n, chirp n+1 read its previous samples as
       zero yet still stored its marked bins, training the array on zeros.
       With lambda = 0.989, 64 such snapshots move the solution enough to
       leave a -22 dB residual where cancellation was complete.
     - serious
     - A chirp whose previous chirp is absent stores no training snapshots,
       whether the cause is reset, frame start or a cut chirp.
     - model test of a cut chirp; bench runs ``tagerr`` and ``late``
   * - S3
     - When the array stopped "after the snapshot in flight" at an early
       chirp, the number of snapshots kept in R depended on a stall of a few
       cycles, so the model could not predict later outputs and the bench
       would have had to mask its checks.
     - serious
     - The array finishes every set it starts (only a frame start stops
       it), a cut chirp's own set is discarded, and the pending weights
       become active only at the start that follows a complete chirp. With
       S2, nothing writes the half being read, and the outputs do not depend
       on the array's timing.
     - bench run ``late``, compared with the model without masking

Lesser points
-------------

These were taken into the specification without a failing case of their own:
registers copied at chirp start and mask bits sampled once per bin, coherent
WEIGHT reads, weights with integer bits, FORGET clamped with the word widths
derived from the clamp, rst_n leaving the frame-start state, the waiting
training set dropped at frame start, bin 0 channel 0 always starting a chirp,
c unsigned, a 2:1 read mux per macro row and an 80 um centre gap, and the
3.2 ns input delay at 142 MHz.
