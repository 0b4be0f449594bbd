CI flow and equivalence
=======================

``make ci-flow`` synthesizes the lane, takes it through the floorplan, scan swap and
global placement with the scan chains stitched, checks the placed database and proves the
placed netlist equal to the RTL. From an empty build folder it takes 43 s.

::

    check constraints: pass, no unconstrained endpoint
    check macros: pass, 0 legal
    check supply: pass
    check flow: pass

The equivalence checker then reports the placed netlist equivalent to the RTL, with
``scan_en`` held at 0, the three domain resets applied at the start and the scan outputs
removed from both sides.

Equivalence
-----------

The first proofs held the netlist to every value that an unknown in the RTL could take.
They ran out of time with no answer, on the placed netlist and on the synthesized one
alike:

==============================================  ==========  ===========================
Proof                                           Time        Result
==============================================  ==========  ===========================
placed, unknowns held to every value            910 s       no answer, time exhausted
synthesized, unknowns held to every value       709 s       no answer, time exhausted
placed, registers paired one to one by name     about 60 s  no answer, unpaired registers
placed, unknowns free                           8 s         equivalent
synthesized, unknowns free                      8 s         equivalent
==============================================  ==========  ===========================

The RTL reference has unknowns at ``u_rx_fifo.rd_data`` and ``u_tx_fifo.rd_data``. At
depth 24 the FIFO read index is five bits wide, so a read past entry 23 gives ``x`` in the
RTL and any value in the netlist, and no netlist can match every value of it. The
pointers never reach those entries, because the Gray sequence has 24 codes, so the proof
now lets an unknown of the RTL take any value. The proof that paired registers by name
failed because the reference holds the FIFO storage and some pointer bits as unnamed word
registers.

Constraints
-----------

The first runs of the check failed on three unconstrained endpoints, the ``SI`` pin of the
first flop of each chain, because ``scan_in`` had no input delay in functional mode:

::

    Warning: There are 3 unconstrained endpoints.
      u_core_side.status[15]$_DFF_P_/SI
      u_rx_fifo.storage[1][34]$_DFFE_PP_/SI
      u_tx_fifo.rd_pending$_DFFE_PP_/SI

The lane constraints now give every ``scan_in`` bit a delay on its chain's clock in both
modes, and the check passes.

Not checked
-----------

The proof does not judge glitches or clock crossings, because the lane has three clocks,
and it rests on the FIFO reads past the last entry being unreachable. The check for
constraints that match nothing reads the layout tool's messages, so a constraint that
fails in another way is not caught there. The early sign-off run on the globally placed
lane (taps, sdc, exceptions, constrained) passed separately.
