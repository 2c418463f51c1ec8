.. ===========================================================================
.. xcheck.rst : reset check of the top's control outputs from X
.. ===========================================================================

==================
Run xcheck
==================

1 Purpose
=========

The functional bench runs in two states, so it cannot show a control
output that stays unknown after reset. ``make xcheck`` runs ``trf_top``'s
RTL in the four-state simulator from all X, with no random start, in the
bench ``tb/trf_xcheck_tb.sv``. Every input is known from time 0: data and
addresses carry random values while their valid is low. ``rst_n`` is held
low for 12 cycles and ``axil_rst_n`` for 8 ``axil_clk`` cycles. From the
first cycle in which both are released (cycle 16) to cycle 479, the bench
checks in every cycle that none of these outputs is unknown:
``fire_valid``, ``rdo_valid``, ``rdo_last``, ``axil_awready``,
``axil_wready``, ``axil_bvalid``, ``axil_bresp``, ``axil_arready``,
``axil_rvalid`` and ``axil_rresp``.

The traffic is one window write at cycle 40, one crossing of 1 to 4 beats
per stream opened at cycle 60 (``bcid`` 100), one read of ``STATUS`` at
cycle 120 and one accept for ``bcid`` 100 at cycle 220, with random
``rdo_ready``, ``axil_bready`` and ``axil_rready``. The run also fails
unless it sees exactly one ``fire_valid``, five readout beats taken, both
handshakes and both responses, so that the outputs are judged while they
are in use. The last line is ``XCHECK PASS`` or ``XCHECK FAIL``, and a
failure also raises an error, so the simulator exits with 1.

2 Result
========

On the RTL of commit ``6692c3c`` every control output is known in all 464
cycles, and the run takes under a second:

::

   $ make xcheck
   XCHECK 464 cycles checked: 1 fire_valid, 5 rdo_ beats taken, 1 writes, 1 reads, 2 responses
   XCHECK PASS

The first version of the check ran on the RTL of commit ``4507279`` and
failed. ``axil_bresp`` and ``axil_rresp`` were loaded only when a response
was due and had no reset, so both were unknown from cycle 16 until the
first write response:

::

   XCHECK cycle 16: axil_bresp is x0
   XCHECK cycle 16: axil_rresp is x0
   XCHECK axil_bresp unknown in 29 cycles, the first 16
   XCHECK axil_rresp unknown in 29 cycles, the first 16
   XCHECK FAIL: 58 unknown control outputs or missing events

Commit ``6692c3c`` resets both response codes to OKAY, and the check has
passed since.

3 Fault runs
============

Two copies of the RTL of ``6692c3c`` in ``build/xcheck/`` each lose the
reset of one control flop: ``rdo_valid`` in ``trf_readout.sv`` and
``axil_bvalid`` in ``trf_axil.sv``. The target takes a copy through
``XCHECK_SOURCE``:

::

   $ make xcheck XCHECK_SOURCE=build/xcheck/fault_rdo XCHECK=build/xcheck/run_fault_rdo
   XCHECK cycle 16: rdo_valid is x
   XCHECK rdo_valid unknown in 213 cycles, the first 16
   XCHECK FAIL: 213 unknown control outputs or missing events

   $ make xcheck XCHECK_SOURCE=build/xcheck/fault_bvalid XCHECK=build/xcheck/run_fault_bvalid
   XCHECK cycle 16: axil_bvalid is x
   XCHECK axil_bvalid unknown in 33 cycles, the first 16
   XCHECK FAIL: 33 unknown control outputs or missing events

Both targets exit with an error. ``rdo_valid`` stays unknown until the
first packet's header is loaded, ``axil_bvalid`` until the first write
response.

.. table:: Reset check by RTL

   ========================  ===========  =====================  ======
   RTL                       Result       Unknown outputs        Cycles
   ========================  ===========  =====================  ======
   ``4507279``               FAIL         ``axil_bresp``,        29
                                          ``axil_rresp``
   ``6692c3c``               PASS         none                   0
   ``6692c3c``, fault 1      FAIL         ``rdo_valid``          213
   ``6692c3c``, fault 2      FAIL         ``axil_bvalid``        33
   ========================  ===========  =====================  ======

4 Not checked
=============

Data outputs (``fire_bcid``, ``fire_bits``, ``rdo_data``, ``axil_rdata``)
and ``scan_out`` are not judged, and ``scan_en`` is held at 0. Only one
reset sequence is run, both resets together from power-up. A reset of
one domain in traffic is left to the functional bench, and the netlist
from random starts to sign-off's gate-level runs.
