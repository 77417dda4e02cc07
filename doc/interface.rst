isabela-cpr interface
=====================

This document gives what is seen at the ports of ``isabela_cpr`` and of its tile ``cpr_tile``, and the APB registers.
The arithmetic, the ring and the control that produce it are in *isabela-cpr specification*, whose conventions (cycle,
frame number ``F``, counter ``T``, physical slot ``p``, logical tile ``L(p)``) are used here.

Block ports
-----------

================ === ===== ====== ===================================================================================
port             dir width clock  function
================ === ===== ====== ===================================================================================
``clk_dsp``      in  1            datapath clock, 941 ps
``rst_dsp_n``    in  1     async  reset of the ``clk_dsp`` side and the tiles, active low
``eq_valid``     in  1     dsp    frame on ``eq_data`` is valid
``eq_data``      in  4096  dsp    symbol ``s`` at bits ``32s+31:32s``: X I ``[7:0]``, X Q ``[15:8]``, Y I ``[23:16]``,
                                  Y Q ``[31:24]``, two's complement
``dr_valid``     out 1     dsp    ``dr_phase`` holds the phases of an accepted frame; 0 from the assertion of
                                  ``rst_dsp_n``
``dr_phase``     out 384   dsp    block ``k`` (symbols ``4k`` to ``4k+3``) at bits ``12k+11:12k``, turn fraction
``pclk``         in  1            APB clock, 10 ns, asynchronous to ``clk_dsp``
``presetn``      in  1     async  reset of the APB side, active low
``apb_psel``     in  1     pclk   APB select
``apb_penable``  in  1     pclk   APB enable
``apb_pwrite``   in  1     pclk   APB write
``apb_paddr``    in  12    pclk   byte address
``apb_pwdata``   in  32    pclk   write data
``apb_prdata``   out 32    pclk   read data
``apb_pready``   out 1     pclk   1 except in reset
``apb_pslverr``  out 1     pclk   error response
``scan_en``      in  1            scan shift enable, 0 in functional mode
``scan_in``      in  10           chains 0 to 7 through the tiles, 8 (``clk_dsp``) and 9 (``pclk``) in the control
``scan_out``     out 10           chain outputs
================ === ===== ====== ===================================================================================

Frame ``F`` on ``eq_data`` gives its phases on ``dr_phase`` in cycle ``F + 20``, with ``dr_valid`` set if the frame was
accepted. There is no backpressure. ``eq_data`` of a frame that is not accepted is ignored. ``dr_phase`` is defined in
every cycle from 44 cycles after the tiles leave reset; only cycles with ``dr_valid`` set carry phases for the
derotator.

Tile ports
----------

================================ ======= ===== ====== ============================================================
port                             dir     width edge   function
================================ ======= ===== ====== ============================================================
``clk_dsp``                      in      1     west   clock
``sym_data``                     in      256   north  symbols ``8L(p)`` to ``8L(p)+7`` of the frame, layout as
                                                      ``eq_data``
``phase_data``                   out     24    south  block ``b`` at ``12b+11:12b``, frame ``T - 20``
``eb_t0_in``, ``eb_t1_in``       in      92    west   eastbound tracks
``eb_t0_out``, ``eb_t1_out``     out     92    east   ``eb_t0_out = eb_t1_in`` (wire), ``eb_t1_out`` own payload
``wb_t0_in``, ``wb_t1_in``       in      92    east   westbound tracks
``wb_t0_out``, ``wb_t1_out``     out     92    west   ``wb_t0_out = wb_t1_in`` (wire), ``wb_t1_out`` own payload
``dq_eb_in`` / ``dq_eb_out``     in/out  30    W / E  eastbound increment bus
``dq_wb_in`` / ``dq_wb_out``     in/out  30    E / W  westbound increment bus
``vb_in`` / ``vb_out``           in/out  16    W / E  valid bus
``bc_in`` / ``bc_out``           in/out  51    W / E  announcements, ``bc_out`` is ``bc_in`` of the cycle before
``st_in`` / ``st_out``           in/out  32    E / W  statistics chain
``pos_in`` / ``pos_out``         in/out  4     W / E  slot, ``pos_out`` is ``pos_in + 1`` of the cycle before
``rst_in_n`` / ``rst_out_n``     in/out  1     W / E  reset chain, ``rst_out_n`` is ``rst_in_n`` of the cycle before
``scan_en_in`` / ``scan_en_out`` in/out  1     W / E  scan enable, ``scan_en_out = scan_en_in`` (buffered wire)
``scan_in`` / ``scan_out``       in/out  8     W / E  scan chains 0 to 7
================================ ======= ===== ====== ============================================================

Payload
~~~~~~~

``eb_t1_out`` and ``wb_t1_out`` carry the tile's payload in cycle ``c``. At ``B = 4``:

========= ================================================================================================
bits      content
========= ================================================================================================
``9:0``   own ``VI`` of block 0, frame ``c - 6``
``19:10`` own ``VQ`` of block 0
``29:20`` own ``VI`` of block 1
``39:30`` own ``VQ`` of block 1
``79:40`` bits ``39:0`` of the tap of the same direction (``eb_t0_in`` for ``eb_t1_out``, ``wb_t0_in`` for
          ``wb_t1_out``) in cycle ``c - 1``
``91:80`` ``r_last``: raw estimate of block 1, frame ``c - 14``
========= ================================================================================================

At ``B = 8`` the one block sum takes bits ``10:0`` and ``21:11`` and the payload is ``r_last`` above 44 forwarded and
own bits (56 bits).

Announcement word
~~~~~~~~~~~~~~~~~

========= ==================================================================
bits      content
========= ==================================================================
``0``     valid
``1``     kind: 0 class row, 1 statistics latch
``17:2``  frame number
``50:18`` class row: ``len`` 2:0, ``w0`` 8:3, ``w1`` 14:9, ``w2`` 20:15,
          ``w3`` 26:21, ``w4`` 32:27 (zero for a latch)
========= ==================================================================

Buses
~~~~~

- ``dq_eb_out[1:0]`` and ``dq_wb_out[1:0]`` carry the tile's ``D`` of frame ``c - 16`` in cycle ``c``. For ``j`` = 0
  to 13 output slot ``j + 1`` is input slot ``j`` of the same cycle, except slot 8, which is input slot 7 of the cycle
  before.
- ``vb_out[0]`` is 0, ``vb_out[j+1]`` is ``vb_in[j]`` of the same cycle for ``j`` = 0 to 14, except ``vb_out[8]``,
  which is ``vb_in[7]`` of the cycle before.
- ``st_out`` is word 0 of the tile's chain segment (*isabela-cpr specification*, Statistics chain).
- A tile relies on two things that the row guarantees: every tile drives ``D = 0`` for a frame that is not accepted,
  and the control keeps every slot of ``vb`` low for frames before the tiles leave reset. A tile alone given other
  inputs there may differ from the model.

Reset of a tile
~~~~~~~~~~~~~~~

A tile in slot ``p`` that sees ``rst_in_n`` go high in cycle ``c`` leaves reset in cycle ``c + 16 - p`` with
``T = 0``. ``pos_in`` must have been stable for two cycles before. While ``rst_in_n`` is low, and until the tile leaves
reset, its announcements are dropped and its outputs are undefined except ``pos_out``, ``rst_out_n`` and the wires.

Top-level wiring
----------------

- Tile ``u_tile_NN`` sits in physical slot ``NN`` and takes ``eq_data`` and drives ``dr_phase`` of logical tile
  ``L(NN)``.
- East- and westbound signals join each tile's ``_out`` to the next tile's ``_in`` in their direction.
- West end: ``eb_t0_in`` and ``eb_t1_in`` of slot 0 are wired to ``wb_t0_out`` and ``wb_t1_out`` of slot 0.
  ``dq_eb_in``, ``pos_in`` of slot 0 are tied to 0. The control drives ``vb_in``, ``bc_in``, ``rst_in_n`` and
  ``scan_en_in`` of slot 0, and takes ``st_out``, ``dq_wb_out`` is left open.
- East end: ``wb_t0_in`` and ``wb_t1_in`` of slot 15 are wired to ``eb_t0_out`` and ``eb_t1_out`` of slot 15.
  ``dq_wb_in`` and ``st_in`` of slot 15 are tied to 0. The other outputs of slot 15 are left open.
- Scan chain ``k`` (0 to 7) runs from ``scan_in[k]`` through slots 0 to 15 to ``scan_out[k]``. Chains 8 and 9 are the
  control's.

APB registers
-------------

The APB slave has no wait states: ``apb_pready`` is 1 except while the APB side is in reset, when it is 0 and no access
completes. A write takes effect at the ``pclk`` edge that completes it. Addresses are byte addresses of 32-bit words.
An access to an address that is not in the table, or whose bits 1:0 are not zero, completes with ``apb_pslverr``, reads
0 and changes nothing.

======================= ====== ====== ==================================================================================
address                 name   access fields
======================= ====== ====== ==================================================================================
0x000                   CTRL   RW     ``[0]`` enable (1), ``[1]`` auto (1), ``[6:4]`` manual class (0), ``[12:8]``
                                      interval exponent (12); a written exponent below 10 is stored as 10 and one
                                      above 16 as 16; ``[19:16]`` hysteresis ``hyst`` (0), from release 1.1,
                                      so software written for release 1.0 must write 0 there
0x004                   STATUS RO     ``[2:0]`` active class, ``[6:4]`` automatic class, ``[8]`` ready,
                                      ``[9]`` frames accepted (ready, enabled and the first announced row in
                                      effect)
0x008                   INTCNT RO     ``[15:0]`` intervals completed since the ``clk_dsp`` side left reset, counted
                                      in cycle ``Bn + 512``
0x00C                   NVALID RO     ``[16:0]`` ``NV`` of the last interval
0x010, 0x014            M2     RO     ``TS2`` bits 31:0, 35:32
0x018, 0x01C            M4     RO     ``TS4`` bits 31:0, 43:32
0x020, 0x024            INC    RO     ``TSI`` bits 31:0, 43:32
0x040 + 4j, j = 0..6    THRESH RW     ``[11:0]`` threshold ``tj``, unsigned 8.4, on the scale of the estimate
                                      ``16 R``
0x080 + 8k, k = 0..7    ROW_W  RW     ``[5:0]`` w0, ``[11:6]`` w1, ``[17:12]`` w2, ``[23:18]`` w3, ``[29:24]`` w4
0x084 + 8k              ROW_L  RW     ``[2:0]`` len; a write commits row ``k``
======================= ====== ====== ==================================================================================

Unused bits read 0 and ignore writes, and writes to read-only registers are ignored without an error. Read data is
taken at the end of the setup phase. Reset values are in brackets and in the class table of the specification. The
status registers read 0 after ``presetn`` until the first status copy after it.

After a reset of ``clk_dsp`` each status field is 0 until first set: the active class by the first announcement
reached, the others by the first decision in cycle ``B1 + 512``. ``M2`` and ``M4`` hold the sums of the held samples
(*isabela-cpr specification*, Statistics).

Requests that meet
~~~~~~~~~~~~~~~~~~

- Class rows. A write to ``ROW_W`` of row ``k`` only stages its weights and tags the staging register with ``k``. A
  write to ``ROW_L`` of row ``k`` commits the row: the new ``len``, and the staged weights if the staging register is
  tagged ``k``, else the row's current weights; it then clears the tag. Software writes ``ROW_W`` and then ``ROW_L``, so
  the tiles never filter with half a row. A read of ``ROW_W`` returns the committed weights.
- A write to the active row, or to the row of a class whose switch is still pending, is announced once no switch is
  outstanding. So is a change of manual class or mode. Only the last wanted class and its row at that time are
  announced; intermediate ones may be skipped.
- A change of the interval exponent applies from the next interval; the current interval ends as scheduled.
- A change of ``hyst`` or of a threshold applies from the first automatic decision that starts (cycle ``Bn + 100``)
  after the new configuration has reached the ``clk_dsp`` side. The bits that record which thresholds passed are kept
  (*isabela-cpr specification*, Hysteresis).
- Reads of ``INTCNT`` to ``INC`` while ``STATUS.ready`` is 0 complete with ``apb_pslverr`` and read 0. ``CTRL``,
  ``STATUS``, ``THRESH`` and the rows can be read and written at any time; writes made while the ``clk_dsp`` side is in
  reset reach it when it leaves reset.
- An access in the first ``pclk`` cycle after ``presetn`` is released waits (``apb_pready`` low) until the synchronized
  reset ends, then completes normally.
- Status registers follow the ``clk_dsp`` side within about 1 us (*isabela-cpr specification*, Clock domains and
  crossings). While ``STATUS.ready`` reads 0 because of a reset of ``clk_dsp``, ``STATUS[2:0]``, ``STATUS[6:4]`` and
  ``STATUS[9]`` are undefined. The status of the restarted side reaches the status registers within about 1 us after
  ``rst_dsp_n`` is released.
