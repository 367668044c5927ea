Design review findings
======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan,
and again later from the same two documents. Each row gives the failing case they showed, its
severity, the fix now in the design (or why there is none) and the testbench run or flow run that
covers it. Runs of the testbench are named by their plusargs (for example ``test=hazards``).
A row stays open until its covering run exists and passes. The status of each run is in the
release notes (:doc:`releases`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lookup one cycle behind a miss read stale sector states, took the evicted line's data as
       its own, and a sector could be requested twice with one ID.
     - high
     - Sector states, pseudo-LRU and last-use numbers are flops read and written in the compare
       stage; the sequence number is taken there.
     - ``test=hazards`` (sequential streams, strides 4 to 128 bytes, victims fully valid);
       pipeline protocol model
   * - R2
     - A hit read from the queue but still waiting for ``ret_ready`` lost its protection, so its
       way could be evicted and refilled before its data was read.
     - medium
     - The retire pointer that protects ways advances when the head issues its bank read.
     - ``test=hazards`` (``ret_ready`` held low while misses to the same set allocate);
       pipeline protocol model
   * - R3
     - The single-port tag macro had no cycle for the allocation's tag write.
     - medium
     - The write takes the next issue cycle, and the one lookup in flight compares against the
       forwarded allocation.
     - ``test=hazards`` (cold streams at one request a cycle, second pass must hit by the
       counters); pipeline protocol model
   * - R4
     - One error bit per beat could not mark some lanes of a line, and a disabled stream returned
       no beat.
     - high
     - ``ret_error[7:0]``, one bit a lane; a half-warp with no line returns one beat with
       ``ret_last``.
     - ``test=strides`` (misaligned lanes, SLVERR, DECERR, disabled stream)
   * - R5
     - A registered ready on the sending channels dropped a transfer when ready fell.
     - high
     - The return and AR output flops hold on the pin's ready in the same cycle; those two
       readies get dedicated wrapper cells.
     - ``test=random`` (random back-pressure with handshake assertions)
   * - R6
     - The core tree stayed on TCK under MBIST after WS_INTEST, WS_BYPASS counted as a WS
       instruction, and a parked TCK left the switch without a clock.
     - high
     - A switch selects TCK only under the wrapper data instruction with WS_INTEST or WS_EXTEST
       and ``test_mode`` low; ``trst_n`` clears the TCK side asynchronously.
     - ``test=mbist`` (MBIST after WS_INTEST runs at speed); ``test=wrapper`` (``trst_n`` with
       TCK parked, then traffic)
   * - R7
     - Reads outstanding at invalidate or MBIST entry filled lines afterwards, and after March C-
       zero tags with good parity hit on stale sector states.
     - medium
     - Both wait for the queue, the miss table and all reads to drain with prefetch stopped;
       every MBIST exit clears sector states and LRU.
     - ``test=commit`` (invalidate with prefetch reads outstanding); ``test=mbist`` (traffic after
       MBIST)
   * - R8
     - Gated wrapper cells got no shift clock under the WS instructions.
     - medium
     - The clock gates' test enable is ``scan_en`` or the wrapper shift enable.
     - ``test=wrapper`` (WS_INTEST and WS_EXTEST shift through the whole WBR)
   * - R9
     - APB wrapper cells on the core clock launched into the APB clock domain, so test timing
       could not close without cutting the paths under test.
     - medium
     - APB cells are on the APB tree, which a second switch puts on TCK, and a lockup latch joins
       the two segments.
     - ``tap`` and ``capture`` mode timing; ``test=wrapper``
   * - R10
     - Power came from a hit-only run, so the drop check missed the fill path.
     - high
     - The workload run has a pure-hit phase for throughput and a peak phase with fills at the R
       port's rate, which is the power window.
     - ``test=workload``; sign-off ``power`` and ``ir``; ``make fill-rate`` (L2 offers an R
       beat in every cycle of the window, and the design takes 0.78 a cycle)
   * - R11
     - The macro area was summed wrongly (11,770 instead of 12,055 um2).
     - medium
     - Corrected; the outline is fixed from the synthesized area.
     - floorplan check of utilization against 54%
   * - R12
     - The latency bound could not hold for the later beats of a half-warp with many lines.
     - medium
     - The 14-cycle bound applies to the first beat; later beats follow one a cycle.
     - ``test=hazards`` latency assertions

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An invalidate or MBIST entry that came while a hit half-warp was still ahead of the queue
       found the queue and miss table empty, cleared the line, and left the half-warp waiting
       for a sector that nobody would read.
     - high
     - The drain also waits until the count of accepted half-warps minus returned last beats is
       zero and no prefetch probe is in the tag pipe.
     - ``test=commit`` (invalidate with a hit in flight); ``test=mbist``
   * - S2
     - An asynchronous reset assertion reached the port flops at different times, so a beat could
       leave with zero data and no error.
     - high
     - The reset synchronizer adds two plain flops, so assertion reaches the logic at a clock
       edge.
     - ``test=resets`` (reset in mid-traffic, beats whole or absent)
   * - S3
     - Under EXTEST the input cells behind a closed clock gate kept their shifted bits instead of
       capturing the pins.
     - high
     - In WS_EXTEST and WP_EXTEST the input cells' gates are open and the cells load their pins
       whatever the port state or functional reset.
     - ``test=wrapper`` (EXTEST capture with the port stalled)
   * - S4
     - TCK reached the core tree in every TAP state, so a pause in Pause-DR captured pins over
       the shifted data.
     - high
     - The switch passes TCK edges only in Capture-DR and Shift-DR.
     - ``test=wrapper`` (scan with a pause)
   * - S5
     - A younger access re-requested an error sector before an older lookup that waited for it
       returned, so the older one returned good data without ``ret_error``.
     - medium
     - An access to an error sector waits at the compare stage until the line's last-use number
       has retired; prefetch probes drop such sectors.
     - ``test=hazards`` (error retry)
   * - S6
     - No rule said what a tag parity error does, and one natural choice hangs the queue.
     - medium
     - A way with bad parity never matches, keeps its sector states until it is an eligible
       victim, and sets no ``ret_error``; miss entries are identified by set and way.
     - ``test=parity``

Found while the design was written
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After MBIST every tag is zero with good parity, so a line of tag zero matches several ways
       at once (found by the pipeline protocol model).
     - medium
     - The lowest matching way is taken, and a way with no valid sector may match; the argument
       that the lowest is always the live one is in the plan's cache section. The pipeline
       protocol model now checks this rule, with the tags kept over invalidate and MBIST and
       every pair of power-up tags, and adds the check that no other matching way holds a sector
       of the line. It finds no error (1,074,860 states). The message protocol model uses the
       same rule since release 1.1 and finds no error either (1,320,542 states).
     - ``test=mbist`` (traffic to tag-zero lines after MBIST); ``make model`` and the model's
       ``match-priority`` variant
   * - P2
     - A prefetch probe between the compare stage and the miss table was not counted by the
       drain, so an invalidate could clear its sectors before their reads were issued (found by
       the pipeline protocol model).
     - medium
     - The drain starts three cycles after ``req_ready`` falls and also waits for the tag write,
       the queue write and the fill buffer.
     - the model's ``probe-drain`` variant; ``test=commit``
   * - P3
     - After an invalidate the last-use numbers are left as they were, so a way with no valid
       sector still looked protected and the second pass of R3 missed once.
     - medium
     - A way whose sectors are all invalid is always an eligible victim.
     - ``test=hazards`` (R3 second pass)
   * - P4
     - An APB access that began in the first cycle after ``presetn`` rose was never answered,
       because the distributed APB reset releases a few cycles later.
     - medium
     - The slave takes up an access that it first sees in its access phase.
     - ``test=resets``
   * - P5
     - An MBIST start that was withdrawn before the grant still cleared the line state with
       half-warps in flight, and they never returned.
     - high
     - Only a run that held the memories clears the line state on exit.
     - ``test=mbist``
   * - P6
     - ``ret_last``, ``ret_lane_mask``, ``ret_error`` and ``l2_arid`` were unknown after reset in a
       four-state simulation.
     - low
     - Those flop bits are reset.
     - ``make xcheck``
   * - P7
     - In the gate-level MBIST run from an unknown start, the core left reset while the APB
       request flop was still unknown, because the bench held ``presetn`` for three ``pclk``
       cycles, and the core side took the unknown as a register access.
     - medium
     - The interface now says that ``rst_n`` stays low until ``presetn`` has been low for eight
       ``pclk`` cycles, at power-up and after a wrapper session, and the bench does so.
     - ``make mbist-sim`` (final netlist, unknown start)
   * - P8
     - In the reset check on the final netlist, ``scan_out`` was unknown on eight chains in the
       function, because a chain ends on a data flop without reset.
     - low
     - The layout gates each ``scan_out`` with ``scan_en``, so the pins stay low outside shift,
       as the RTL ties them.
     - ``make xcheck-final``; ``make scan-sim``
   * - P9
     - In scan capture the BIST select of each macro is a live flop, and the select of one data
       bank reached the macro's 128 write-data pins 57 ps late through a chain of buffers,
       because the placer put the flop 55 um from the pins and the function, which holds the
       select, gave it no timing weight.
     - medium
     - The select and write-bit registers of every macro are placed at the middle of its pins
       before legalization.
     - sign-off ``slack`` in the capture mode

Found in the closure work
-------------------------

These came from the mutant run, directed testbench cases, the wrapper and scan simulations of
the final netlist and the layout reports, after RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The APB request-data register loading outside the setup phase (a surviving mutant) went
       unseen, because a compliant master holds ``pwdata`` there. It shows when ``presetn``
       falls at the pin in the cycle after a commit's setup phase: the commit then lands on the
       wrong stream.
     - low
     - None in the RTL. The bench now drops ``presetn`` at that point and reads back every
       descriptor, and its APB master drives its bus low in reset.
     - ``test=resets``; sign-off ``mutants``
   * - Q2
     - Bit 0 of the stream number after the descriptor read, inverted (a surviving mutant).
     - none
     - None possible. After stage 1 the stream number only selects one of eight identical
       prefetcher slots, so the change swaps slots s and s^1 consistently, and every output is
       the same. Port traces of both designs were identical over five bench runs, including
       streams that differ only in that bit.
     - argument only; listed as a survivor in :doc:`releases`
   * - Q3
     - A miss into a set whose ways were last used more than 128 lookups ago stalled while the
       lookup window covered their old 7-bit last-use numbers modulo 128 (speed only; 24 such
       cycles in the workload).
     - medium
     - A retired flag per way, set by a scrub of one set a cycle while the way's number is outside
       the window and cleared when the number is written; a way is protected only while in the
       window with its flag clear. The window holds at most 64 lookups, so the scrub always
       flags a retired number before it can wrap back in (argument in the plan).
     - ``+test=last_use_wrap``; ``test=hazards`` (spacings 20, 86 and 100)
   * - Q4
     - An R beat with an unknown ``l2_rid`` and an error response set ``ERROR`` bit 3 and bit 0
       or 1, and the documents did not say which.
     - low
     - The interface states both bits and no sector change; the reference model follows it.
     - ``test=strides`` (stray SLVERR and DECERR beside a read at L2)
   * - Q5
     - WS_EXTEST under core reset: the shared output cells loaded their reset value at
       Capture-DR instead of holding, so 81 to 240 cells mismatched.
     - low
     - The interface and the CTL require ``rst_n`` high in an outward test.
     - ``make wrapper-sim``
   * - Q6
     - WBY and the WIR shift stage are scan flops on the ``tck`` tree in chain 1, so a shift of
       chain 1 without ``tck`` failed on all 482 of its boundary cells.
     - low
     - The interface and the CTL state that ``tck`` pulses with the shift clocks and ``tms``
       is held low.
     - ``make wrapper-sim`` (WP_EXTEST); ``make scan-sim``
   * - Q7
     - The tree builder balanced the clock switches' own flops, which sit on the clock port
       nets, against the registers behind the switches, and padded them with chains of 15
       (``clk``) and 6 (``pclk``) buffers that serve no purpose.
     - low
     - The clock-tree stage takes the padding chains out, so the flops hang on the net that
       clocks the switch's gate.
     - the clock-tree stage's log (cells removed) and ``make port-clocks``
   * - Q8
     - 6,242 hold buffers, two thirds on scan-in paths, all BUFx2 and BUFx4, because the kit's
       delay cells fall under the ``*xp*`` cells that are not used.
     - low
     - Hold repair may use the delay cells (freed for that step alone). On the same placement
       the tree stage's hold repair then inserted 2,393 cells instead of 3,705.
     - the hold buffer count in the synthesis record; sign-off ``slack`` (hold)
   * - Q9
     - The timer warned (1521) in four modes when the hand-off SDC was read back: the
       wrapper-bypass pattern ``u_wrapper.wbr_shift*`` also matched a tie-high cell that the
       router had named after that flop, and put a 0 on its output.
     - low
     - The case analysis of held registers takes only Q and QN pins.
     - ``make handoff`` (SDC read-back in every mode at SS and FF)
   * - Q10
     - After the last-use fix the floorplan sized the core from 54% of the larger netlist, and
       the die grew one grid step to 268.70 x 168.48 um (45,270 um2), over the locked outline.
     - medium
     - The floorplan keeps the core of the frozen outline; the starting utilization follows
       the netlist (54.8% in the CI run).
     - ``make check-floorplan`` in CI; sign-off ``goals`` in the release run (44,690.8 um2,
       aspect 1.616, at 54.8% starting utilization)
   * - Q11
     - On the layout of the frozen outline, timing repair put a pair of clock inverters
       (``CKINVDCx20``) on the path from chain 15's ``scan_out`` gate to its port. The CTL
       writer followed chains only through cells whose names begin with ``BUF``, ``INV`` or
       ``HB`` and stopped (``chain 15 ends at None``); it also took each chain's
       ``ScanInversion`` from the parity of its flop count, which an odd number of inverters
       on the chain would have made wrong. The chain flush passed on that netlist.
     - low
     - The writer follows clock inverters too and counts the inversion of every flop and
       inverter on the chain. The CTL view is unchanged on this layout.
     - ``make ctl``; ``make ctl-rejects`` (an inverter in place of the buffer at
       ``scan_out[15]`` flips that chain's ``ScanInversion``)

Review of the release 1.1 clock trees and clock gates
-----------------------------------------------------

For release 1.1 the clock trees built from the floorplan and the scan chains reordered on the
tree went to a reviewer who had no part in them, with the requirements, the plan and the change.
The reviewer ran the new clock-tree stage on the release 1.0 placement and traced the chains.
Rows T1 and T2 are that review's findings. The RTL clock gates (``6e41a4b``) went to a second
reviewer, also with no part in them. That review proved seven of the changed units equal to
their release 1.0 versions with the gates taken as enables and the test enable at 0, proved
for the tag pipe that the gated copies hold what the free-running ones held whenever they are
read, ran the old and the new RTL side by side under the testbench (19 runs, outputs compared
after every edge) and timed the gate enables on the routed trial build in func mode at SS
(at least 441.7 ps of setup slack). It found no fault. Row T6 is the one behaviour change it
showed. T3 to T5 were found by the runs and simulations of the same work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The clock-tree stage writes the reordered chain list, but the scan-pattern and wrapper
       makefiles still read the stitcher's list. On the reordered netlist every chain differs
       from it in 421 to 913 positions, so the CTL writer stops and the scan-pattern and
       WP_INTEST simulations would load bits into the wrong flops.
     - high
     - Every reader takes ``CHAINS_ORDER``, the clock-tree stage's list. The CTL view is
       written again from the new layout.
     - ``make ctl``, ``make scan-patterns``, ``make wrapper-wp-intest`` and
       ``make scan-sim-rejects`` on the final netlist
   * - T2
     - The reorder walked back from each chain's first cell through the ``scan_in`` port's
       buffer and removed it as loadless, so the first flop hung on the port net.
     - low
     - The walk stops at a buffer whose input is a port, and each chain starts from that
       buffer's output.
     - ``make port-buffers`` (every input port drives one repeater alone) and its rejects
       target
   * - T3
     - On the first layout of the new trees the route stage's setup repair removed the input
       buffer of ``l2_rdata[95]``, so the port drove two pins of an ``OA222x2`` directly.
     - low
     - The port buffers are kept out of timing repair's reach (dont_touch) once they are
       placed.
     - ``make port-buffers``
   * - T4
     - The CTL view gave ``rst_n`` and ``presetn`` as constant high in WP_INTEST. Simulated that
       way, the unscanned reset and APB synchronizer stages take chain data in shift and the
       capture is unknown.
     - low
     - The view gives both as test controls, low in shift and high for the capture, as the
       WP_INTEST simulation drives them.
     - ``make ctl``; ``make wrapper-wp-intest``
   * - T5
     - The locked TAP master of the testbench returns TDO in two states, so an unknown bit reads
       as 0 in the wrapper simulations.
     - low
     - The WS_INTEST testbench samples TDO itself in four states. ``make wrapper-sim`` keeps
       the TAP master's reading, and :doc:`releases` lists that.
     - ``make wrapper-ws-intest``
   * - T6
     - The new gates take ``scan_en`` or the wrapper's shift enable as test enable, so 462 flops
       that release 1.0 held (event counters, ``core_rdata``, the AR slots, the miss table's
       ``ar_addr`` and ``ar_id``, ``hold_second``, the crossbar's B2 and return fields, the fill
       slots) now load on every TCK edge of a WS shift. After WS_EXTEST the miss table's
       ``ar_addr`` differs from release 1.0's, and ``l2_araddr`` shows it while ``l2_arvalid`` is
       low.
     - low
     - None in the RTL. The interface leaves the core's state undefined after a WS instruction
       and asks for ``rst_n`` and ``presetn`` before the function resumes, so no output that
       the interface defines changes. The integration notes say it.
     - ``make wrapper-sim`` and ``make wrapper-ws-intest`` (resets after every WS session); the
       review's side-by-side simulation
   * - T7
     - On the candidate layout sign-off read hold at FF of +6.3 ps at the address pins of data
       bank 2 and the enqueue pins of queue half 0, where the router's extraction had read
       +8.1 ps, so the routed stages' margin of 8 ps left hold below release 1.0's +7.6 ps.
     - medium
     - The ECO stage repairs hold to 10 ps (23 more hold cells, 1,937 in all).
     - ``signoff run --only slack,routing,electrical`` on the layout with the new margin
       (hold +7.6 ps, setup +41.2 ps); the eighth run's record; the ninth run's whole
       ``make signoff`` and ``make release`` on that layout (hold +7.6 ps at FF, 0.007608)

Review of the release 1.2 change and its ECO plan
--------------------------------------------------

The interface change of per-stream prefetch control, the RTL patch and the ECO plan were given
to a reviewer who had no part in them, with the requirements and the plan. The reviewer ran
short simulations of the patched RTL in Verilator. The rows below are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The conflicts table said that half-warps accepted before a commit reaches the ``clk``
       side use the old descriptor. With ``ret_ready`` held low, two half-warps transferred
       before the commit were still in the request port and its skid register when the commit
       landed, read the new descriptor as they left the port, and did not train. The rule was
       wrong in releases 1.0 and 1.1 as well.
     - medium
     - Text only: a half-warp reads its descriptor when it leaves the request port, and
       software that needs the old descriptor for every accepted half-warp waits for
       ``STATUS`` bit 2 first. The RTL keeps the 1.0 behaviour.
     - ``test=commit`` of the ECO bench: a commit while half-warps wait behind a stalled
       return (the last one accepted must use the new descriptor, those known to have left the
       port the old one), and a commit after ``STATUS`` bit 2; ``make eco-bench-rejects`` sees
       it reject an RTL copy that reads the descriptor at acceptance. Listed as a documentation
       fault of release 1.1
   * - E2
     - The series held only the RTL patch. The 1.0 bench stops on the ID value with the
       patched RTL, and no test wrote or read bit 9, so a mutant that drops the training gate
       would survive.
     - medium
     - Bench and model patch with the ID value 0x5641_0101 and directed tests of the bit.
     - the ECO configuration's ``bench`` and ``mutants``; ``make eco-bench-rejects``
   * - E3
     - The ECO configuration lacked the new crossing from ``stage_prefetch_off`` to the
       descriptors, the ``[frozen]`` table and the ECO's targets.
     - medium
     - The crossing joins the staging registers' qualified entry; the ``[frozen]`` table and
       the goals are in the ECO configuration.
     - ``crossings``, ``frozen`` and ``goals`` of the ECO's whole sign-off
   * - E4
     - Release 1.1's rows are full of fill (99,851 fill and decap cells), so the new cells had
       no free site, and taking the fill up would count as removed and added cells.
     - medium
     - The edit stage takes the fill up for legalization and puts back every fill cell that no
       new cell overlaps, under its own name and place; new fill closes the gaps. ``frozen``
       counts no fill cell.
     - ``frozen`` (86 cells added, 15 removed, none moved, on the first ECO layout)
   * - E5
     - The interface said that a waiting probe causes at most one prefetch read after a commit
       that sets the bit, but a probe reads every sector of its line, up to four reads.
     - low
     - Text: at most one waiting probe, which reads up to four sectors.
     - ``test=commit``
   * - E6
     - The plan put every new flop behind a clock gate, but ``s3_prefetch_off`` and
       ``stage_prefetch_off`` load with an enable on the free ``clk`` and ``pclk`` trees, so
       the plan's clock rule gave them no net.
     - low
     - The rule takes the clock source in the new netlist, a gate or the free tree, and the
       nearest flop with that source.
     - the ECO's edit stage (``s3_prefetch_off`` joins the leaf of ``s3_format[1]``,
       ``stage_prefetch_off`` that of ``stage_base[32]``); ``clocks`` and ``frozen`` of the
       ECO's sign-off
   * - E7
     - The TAP IDCODE stays 0x1564_1001 while the APB ``ID`` moves to revision 1, so a tester
       that reads the TAP alone cannot tell the releases apart.
     - low
     - None in the RTL, since the change is kept to the prefetch control. The interface says
       that the IDCODE stays the same in every release and that the ``ID`` register tells
       releases apart.
     - ``test=wrapper`` (IDCODE) and ``test=commit`` (``ID``)
