Interface
=========

This chapter gives everything that is seen at the ports and registers of
``stap_top``: the ports, the two streams, the register port and its map, the
resets, and the outcome wherever two requests can meet on one address or
resource. The data flow and the arithmetic behind the outputs are in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - bits
     - clock
     - use
   * - clk
     - in
     - 1
     -
     - processing clock, 136 MHz (7.042 ns in the 142 MHz revision)
   * - rst_n
     - in
     - 1
     - async
     - clk domain reset, active low
   * - in_data
     - in
     - 32
     - clk
     - sample {I, Q}, I in [31:16], two's complement Q1.15
   * - in_bin
     - in
     - 9
     - clk
     - range bin, 0 to 511
   * - in_chan
     - in
     - 2
     - clk
     - receive channel, 0 to 3
   * - in_valid
     - in
     - 1
     - clk
     - sample offered
   * - in_ready
     - out
     - 1
     - clk
     - sample accepted when high with in_valid
   * - out_data
     - out
     - 32
     - clk
     - cancelled sample {I, Q}, Q1.15
   * - out_bin
     - out
     - 9
     - clk
     - its range bin
   * - out_last
     - out
     - 1
     - clk
     - high with bin 511
   * - out_valid
     - out
     - 1
     - clk
     - output offered
   * - out_ready
     - in
     - 1
     - clk
     - output taken when high with out_valid
   * - cfg_clk
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to clk
   * - cfg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - cfg_req
     - in
     - 1
     - cfg_clk
     - access request
   * - cfg_we
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - cfg_addr
     - in
     - 8
     - cfg_clk
     - word address
   * - cfg_wdata
     - in
     - 32
     - cfg_clk
     - write data
   * - cfg_rdata
     - out
     - 32
     - cfg_clk
     - read data
   * - cfg_ack
     - out
     - 1
     - cfg_clk
     - acknowledge
   * - scan_en
     - in
     - 1
     -
     - scan shift enable
   * - test_mode
     - in
     - 1
     -
     - opens every clock gate and bypasses the reset synchronizers
   * - scan_in
     - in
     - 8
     - clk, cfg_clk
     - chain inputs, chains 0 to 6 on clk, chain 7 on cfg_clk
   * - scan_out
     - out
     - 8
     - clk, cfg_clk
     - chain outputs

scan_en and test_mode are held at 0 in functional operation. Until the scan
chains are stitched, scan_out is driven low. While the chains shift, scan_en
and test_mode are held at 1 and rst_n and cfg_rst_n at 1, since test_mode
takes the resets straight from the pins to every flop. Chains 0 to 6 shift on
clk and chain 7 on cfg_clk, each at 20 ns.

Sample input
------------

A transfer takes place on a rising edge of clk where in_valid and in_ready
are both high. in_ready does not depend on in_valid in the same cycle.
in_ready is low:

- in the cycle after every transfer, so at most one sample is accepted every
  two cycles;
- while CTRL.ENABLE is 0;
- while rst_n holds the clk domain in reset, and for at least two cycles
  after its release (ENABLE resets to 0, so in practice until CTRL.ENABLE is
  written);
- while four bins hold room and no bin is partly received. A bin holds room
  from the accept of its channel 0 until its output leaves, or, where its
  chirp is cut short before its channel 3, until the transfer that cuts it.

in_ready is high in all other cycles.

With out_ready held high and the source offering a sample in every cycle,
every second cycle is a transfer, and a chirp lasts exactly 4,096 cycles. The
source may drop in_valid at any time, and may change the offered sample while
in_ready is low.

Tags are checked as :doc:`specification` describes. Clearing CTRL.ENABLE in
the middle of a chirp only stalls the stream.

Sample output
-------------

out_valid, out_data, out_bin and out_last hold their values while out_valid
is high and out_ready is low. Outputs leave in the order of their bins, one
per bin whose four samples were accepted. With out_ready held high, the
output of a bin leaves at most 24 cycles after the accept of its channel 3.

Register port
-------------

Handshake
~~~~~~~~~

The port uses a four-phase handshake on cfg_clk. The requester raises
cfg_req with cfg_we, cfg_addr and cfg_wdata, holds all four until cfg_ack
rises, then drops cfg_req. cfg_ack falls at the second rising edge of cfg_clk
after cfg_req falls. A new request may be
raised once cfg_ack is low. For a read, cfg_rdata is valid while cfg_ack is
high. For a write, cfg_rdata is 0 while cfg_ack is high.

Every cfg_ input is registered on cfg_clk at the port, and cfg_rdata and
cfg_ack come from cfg_clk registers. When the request is first seen,
cfg_we, cfg_addr and cfg_wdata are captured into held registers that
cfg_rst_n does not clear and that do not change until the acknowledge
returns. The clk domain takes the access only from that held copy. After a
two-flop synchronizer on the request, it loads the copy into clk registers
and carries the access out from them in the next clk cycle. Its
acknowledge returns through a two-flop synchronizer into cfg_clk, so a write
takes effect at least two cfg_clk periods before cfg_ack rises, and an event
that sets a W1C bit after that point is kept.

An access takes at most 8 cfg_clk cycles plus 6 clk cycles from cfg_req
rising to cfg_ack rising.

Register map
~~~~~~~~~~~~

Addresses not listed read as 0 and ignore writes. Writes to read-only fields
are ignored. Bits not listed read as 0.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - bits
     - access
     - reset
     - content
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0x53544150
     - block identifier
   * - 0x01
     - CTRL
     - 0
     - RW
     - 0
     - ENABLE: in_ready is low while 0
   * -
     -
     - 1
     - W1, RO
     - 1
     - FRAME_START: writing 1 arms a frame start; reads 1 while one is armed
   * - 0x02
     - FORGET
     - 15:0
     - RW
     - 0xFD71
     - forgetting factor lambda, unsigned Q0.16; clamped to 0xE000 to 0xFF00
       in the working copy, read back as written
   * - 0x03
     - SCALE
     - 2:0
     - RW
     - 3
     - right shift of the array input. The reset value suits inputs near
       full scale, and SCALE is set for the input level as the
       specification's Headroom section gives
   * - 0x04
     - DIAG_LOAD
     - 15:0
     - RW
     - 0x0080
     - diagonal of R at frame start, unsigned, 12 fraction bits
   * - 0x05
     - STATUS
     - 0
     - W1C
     - 0
     - TAG_ERR: a tag differed from the expected one inside a chirp
   * -
     -
     - 1
     - W1C
     - 0
     - TRAIN_OVF: a chirp that stores training snapshots reached a marked
       bin beyond the first TRAIN_MAX
   * -
     -
     - 2
     - W1C
     - 0
     - LATE: a chirp started while the array or weight unit was busy. LATE
       is set one cycle after CHIRP_COUNT counts its chirp
   * -
     -
     - 4
     - RO
     - 0
     - ARRAY_BUSY: the array is draining a set, or reloading R in the 20
       cycles after the accept that starts a frame. It rises two cycles after
       the accept that starts a set
   * -
     -
     - 5
     - RO
     - 0
     - WEIGHT_BUSY: the weight unit is solving
   * -
     -
     - 31:16
     - RO
     - 0
     - CHIRP_COUNT: chirps started since reset, wrapping
   * - 0x10 to 0x1F
     - TRAIN_MASK0 to 15
     - 31:0
     - RW
     - 0
     - bit k of TRAIN_MASKn marks bin 32n + k as a training cell
   * - 0x20 to 0x26
     - WEIGHT0 to 6
     - 31:0
     - RO
     - 0
     - active weight of auxiliary input k, {I, Q}, each signed with 12
       fraction bits

A W1C bit is cleared by writing 1 to it. If the event that sets it happens
in the cycle that clears it, the bit stays set.

Resets
------

Both resets assert asynchronously and are released through a two-flop
synchronizer in their own domain. In test_mode the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - leaves alone
   * - rst_n
     - 4 clk cycles
     - every clk domain register: registers to their reset values, the input
       front end, the chirp pipeline, the output FIFO, the array, the weight
       unit and the clk side of the register port; arms a frame start
     - SRAM contents (never read before being written, since the previous
       chirp is absent), the cfg_clk side of the register port
   * - cfg_rst_n
     - 4 cfg_clk cycles
     - the cfg_clk side of the register port: cfg_ack, cfg_rdata and the
       request state
     - the held access copy, the whole clk domain including the registers

Both clocks must run while a reset is released. No port accepts a transfer
while the logic behind it is in reset. After rst_n, in_ready stays low for two
cycles after release and out_valid is low from assertion until the first new
output. After cfg_rst_n, cfg_ack stays low, and no new request is taken until
the clk side's acknowledge has been seen low.

rst_n alone
~~~~~~~~~~~

Samples and outputs in flight are lost. The next accepted bin 0 channel 0
starts a frame. A register access in progress on the clk side is either lost
with the reset or carried out once more after the release, and the register
then holds either its reset value or the value written. A read cut so
returns the value from before the reset or, when carried out again, the
value read after the release. The access is acknowledged once, after the
release, or during the reset when its acknowledge was already crossing into
cfg_clk when rst_n asserted.

cfg_rst_n alone
~~~~~~~~~~~~~~~

The clk domain runs on. The port takes a request at the second rising edge
of cfg_clk after cfg_req rises, once the previous access has ended. An
access completes in the clk domain exactly as written (the held copy does
not change), without cfg_ack, if a rising clk edge comes between the port
taking its request and cfg_rst_n asserting. One not taken before cfg_rst_n
asserts is never carried out. A write is therefore carried out whole or not
at all, never mixed with a later request.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a register write and a chirp start in the same clk cycle
     - the chirp copies the value from before the write; the write applies
       from the next chirp
   * - CTRL.FRAME_START written during a chirp or while the array drains
     - nothing changes until the next accepted bin 0 channel 0, which starts
       the frame and stops the array there
   * - CTRL.FRAME_START written in the cycle of a chirp start
     - that chirp does not start a frame; the next chirp does
   * - a WEIGHT read and the weight swap in the same cycle
     - the read returns the set from before the swap; the swap takes effect
       two cycles after the accept of bin 0 channel 0, and a read carried
       out from then on returns the new set
   * - STATUS W1C write and the event that sets the bit in the same cycle
     - the bit stays set
   * - a chirp start while the array or weight unit is busy
     - the array finishes its set; STATUS.LATE is set; the chirp stores no
       training snapshot
   * - chirp buffer read and write of one bank
     - port B reads two cycles after the accept, port A writes one cycle
       later; the next accept is two cycles later, so read and write never
       meet on one address in one cycle
   * - training buffer write and the array's read
     - they use different halves, since a chirp writes a half only while its
       previous chirp is present, which is only when the array finished the
       set from that half before the chirp started
   * - a register access and rst_n
     - as under rst_n alone
   * - a register access and cfg_rst_n
     - as under cfg_rst_n alone
