.. ===========================================================================
.. interface.rst : ports and registers of trf_top and trf_tile
.. ===========================================================================

=====================================
Baalbek-TRF ports and registers
=====================================

1 Conventions
=============

Every port of ``trf_top`` is sampled or driven at the rising edge of its
clock. A *cycle* is one period of ``clk`` unless ``axil_clk`` is named. A
cycle number *n* names the rising edge at which a value is sampled at the
port. Buses are little-endian (bit 0 is the least significant bit). Every
output comes from a register, and no path runs from an input port to an
output port without a register.

An object is 25 bits wide:

.. table:: Object format

   ========  =========  ==================================================
   Bits      Field      Meaning
   ========  =========  ==================================================
   [24:15]   ``pt``     transverse momentum, 0.5 GeV a step, 0 is empty
   [14:8]    ``eta``    pseudorapidity index 0 to 127, 0.04 a step
   [7:2]     ``phi``    azimuth index 0 to 63, 2*pi/64 a step, wraps
   [1:0]     ``qual``   quality, 3 is best
   ========  =========  ==================================================

2 Ports of trf_top
==================

The ports of ``trf_top`` are listed below by interface. ``N`` is 49, the
number of scan chains.

.. table:: trf_top ports

   ===============================  =====  =====  ========  ==============================================
   Port                             Dir    Width  Clock     Function
   ===============================  =====  =====  ========  ==============================================
   ``clk``                          in     1      --        core clock, 709 ps
   ``rst_n``                        in     1      clk       core reset, active low, synchronous
   ``cand_jet_valid``               in     1      clk       jet beat present
   ``cand_jet_last``                in     1      clk       last jet beat of the crossing
   ``cand_jet_bcid``                in     12     clk       crossing ID of the beat
   ``cand_jet_obj0``                in     25     clk       first candidate of the beat
   ``cand_jet_obj1``                in     25     clk       second candidate of the beat
   ``cand_egm_*``                   in     --     clk       e/gamma stream, same five ports
   ``cand_tau_*``                   in     --     clk       tau stream, same five ports
   ``cand_muo_*``                   in     --     clk       muon stream, same five ports
   ``l1a_valid``                    in     1      clk       Level-1 accept
   ``l1a_bcid``                     in     12     clk       crossing ID of the accept
   ``fire_valid``                   out    1      clk       fired bits of one crossing, one cycle
   ``fire_bcid``                    out    12     clk       crossing ID of the fired bits
   ``fire_bits``                    out    8      clk       one bit per algorithm window
   ``rdo_valid``                    out    1      clk       readout beat present
   ``rdo_ready``                    in     1      clk       readout beat taken when both are 1
   ``rdo_data``                     out    128    clk       readout beat
   ``rdo_last``                     out    1      clk       last beat of a packet
   ``axil_clk``                     in     1      --        register clock, clk / 2, rising edges aligned
   ``axil_rst_n``                   in     1      axil_clk  register interface reset, active low, synchronous
   ``axil_awvalid``                 in     1      axil_clk  write address valid
   ``axil_awready``                 out    1      axil_clk  write address ready
   ``axil_awaddr``                  in     12     axil_clk  write byte address
   ``axil_wvalid``                  in     1      axil_clk  write data valid
   ``axil_wready``                  out    1      axil_clk  write data ready
   ``axil_wdata``                   in     32     axil_clk  write data
   ``axil_wstrb``                   in     4      axil_clk  write byte strobes
   ``axil_bvalid``                  out    1      axil_clk  write response valid
   ``axil_bready``                  in     1      axil_clk  write response ready
   ``axil_bresp``                   out    2      axil_clk  write response, OKAY (0) or SLVERR (2)
   ``axil_arvalid``                 in     1      axil_clk  read address valid
   ``axil_arready``                 out    1      axil_clk  read address ready
   ``axil_araddr``                  in     12     axil_clk  read byte address
   ``axil_rvalid``                  out    1      axil_clk  read data valid
   ``axil_rready``                  in     1      axil_clk  read data ready
   ``axil_rdata``                   out    32     axil_clk  read data
   ``axil_rresp``                   out    2      axil_clk  read response, OKAY (0) or SLVERR (2)
   ``scan_en``                      in     1      --        scan shift enable, 0 in functional mode
   ``scan_in``                      in     N      --        scan chain inputs
   ``scan_out``                     out    N      --        scan chain outputs, 0 before scan insertion
   ===============================  =====  =====  ========  ==============================================

Scan chains 0 to 47 are in the ``clk`` domain. Chain ``3t + c`` runs
through chain ``c`` of tile ``t`` (``u_tile_w0`` to ``u_tile_w7`` are tiles
0 to 7, ``u_tile_e0`` to ``u_tile_e7`` are tiles 8 to 15). Chain 48 holds
the ``axil_clk`` flops.

3 Ports of trf_tile
===================

The tile's ports all face the spine. The tile registers every input and
every output, scan ports aside.

.. table:: trf_tile ports

   ================  =====  =====  ===============================================================
   Port              Dir    Width  Function
   ================  =====  =====  ===============================================================
   ``clk``           in     1      core clock
   ``rst_n``         in     1      core reset from the spine, active low, synchronous
   ``tile_id``       in     4      tile number, tied at the top
   ``bc_valid``      in     1      broadcast beat present
   ``bc_beat``       in     3      beat number 0 to 7
   ``bc_obj0``       in     25     object ``4 * beat``
   ``bc_obj1``       in     25     object ``4 * beat + 1``
   ``bc_obj2``       in     25     object ``4 * beat + 2``
   ``bc_obj3``       in     25     object ``4 * beat + 3``
   ``cfg_we``        in     1      window write or commit
   ``cfg_addr``      in     6      ``{window[2:0], word[2:0]}``; 63 is the commit
   ``cfg_wdata``     in     32     window word
   ``ret_valid``     out    1      the beat carries a box
   ``ret_eta_lo``    out    4      lowest eta cell of the box
   ``ret_eta_hi``    out    4      highest eta cell of the box
   ``ret_phi_lo``    out    5      first phi cell of the box
   ``ret_phi_len``   out    5      phi cells of the box minus one, counted upwards with wrap
   ``ret_overflow``  out    1      some lane of the tile overflowed; on the ``ret_last`` beat
   ``ret_fired``     out    8      OR of the tile's window passes; on the ``ret_last`` beat
   ``ret_last``      out    1      last beat of the drain
   ``scan_en``       in     1      scan shift enable
   ``scan_in``       in     3      scan chain inputs
   ``scan_out``      out    3      scan chain outputs
   ================  =====  =====  ===============================================================

4 AXI4-Lite slave
=================

The register interface is an AXI4-Lite slave with the access rules and
timing of section 9 of the specification. It takes one transaction at a
time and is idle from the edge after the one at which its response is
taken. At an ``axil_clk`` edge at which it is idle and samples
``axil_awvalid`` and ``axil_wvalid`` both at 1, it raises ``axil_awready``
and ``axil_wready`` together for one cycle. At an idle edge with only
``axil_arvalid`` at 1, it raises ``axil_arready`` for one cycle. The
transfer is taken at the next edge.

AXI4-Lite does not allow a master to lower a valid before its transfer is
taken. If a master does, the slave takes nothing at that edge, because a
write needs both valids still at 1 and a read needs ``axil_arvalid``. Its
readies fall, nothing is sent to the core, no response follows, and the
slave is idle again, so it samples the valids afresh at the following
edge. Where only one of the two write valids fell, the other channel had
valid and ready at 1 in the same cycle, but its beat is discarded too. A
master that counts that beat as taken will wait for a response that never
comes. The testbench keeps to the protocol, so this case is left out of
the coverage count of sign-off (``signoff/trf_top.toml``).

5 Revision ECO 1
================

The top built by ECO 1 has the ports, pin places and timing budgets of
release 1.1, with every port of section 2 unchanged. Its register map
adds ``FIRE_MASK`` at 0x030 and reads ``ID`` as 0x54524602 (section 13 of
the specification). In release 1.1, a read or write of 0x030 is answered
SLVERR, so software that finds ``ID`` at 0x54524601 must not write it. A
master of ECO 1 that never writes ``FIRE_MASK`` sees the fired bits of
release 1.1, since the mask resets to 0xFF.

6 Revision ECO 2
================

The top built by ECO 2 keeps every port of section 2 and the register map
of ECO 1, and reads ``ID`` as 0x54524603. In a crossing whose bitmap is
sent as the whole detector, ``fire_bits`` carries every bit that
``FIRE_MASK`` enables, whatever the windows gave. Every other crossing
gives the fired bits of ECO 1, and ``fire_valid`` and ``fire_bcid`` are
unchanged (section 14 of the specification).

Software tells the revisions apart by ``ID``, as listed in the table
below.

.. table:: Fired bits by revision

   =====================  ==========  ===========================================================
   Revision               ``ID``      ``fire_bits`` of a crossing
   =====================  ==========  ===========================================================
   Release 1.1            0x54524601  window results
   Release 1.2 (ECO 1)    0x54524602  window results ANDed with ``FIRE_MASK``
   ECO 2                  0x54524603  as ECO 1, but ``FIRE_MASK`` itself if the crossing overflowed
   =====================  ==========  ===========================================================

A ``FIRE_MASK`` at 0x00 still holds ``fire_bits`` at 0 in every crossing,
overflowed or not, and ``OVERFLOWS`` counts the overflowed crossings as in
the earlier revisions.

7 Revision ECO 3
================

ECO 3 is made on both parts that ship: the 1.41 GHz part (ECO 2 with
ECO 3) and the 1.50 GHz grade (ECO 1 with ECO 3). It keeps every port of
section 2, every register and each part's ``ID``. It changes only when the
ring's idle time-out clears the slots (section 7.1 of the specification):
in cycle ``O + 17,925`` after the last opening ``O``, and only if no
crossing opened in cycles ``O + 1`` to ``O + 17,919``. Before ECO 3 the
clear came in cycle ``O + 17,920``, and an opening in its last five cycles
did not cancel it.

Software cannot tell ECO 3 from the revision below it by ``ID``, as the
table below shows. The time-out acts only after 512 crossing periods
with no crossing, so a running orbit never reaches it.

.. table:: Parts and revisions that ship

   =======================  ==========  =======================================
   Part                     ``ID``      Revisions
   =======================  ==========  =======================================
   1.41 GHz                 0x54524603  ECO 1, ECO 2 and ECO 3
   1.50 GHz grade           0x54524602  ECO 1 and ECO 3
   =======================  ==========  =======================================
