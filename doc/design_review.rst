=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: pin and area counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each row gives the case that failed on the first plan, its severity, the fix
that is now in :doc:`plan`, and the test or run that covers it. A second set
of cases (SR) came from a later reading of the plan and the requirements,
a third (CR) from a review of the clock tree and floorplan changes of
runs/11 and runs/12, which found no serious or moderate fault. The designed
clock trees of runs/15 were read against the requirements twice, by readers
who had no part in them: the first version (CT-1 to CT-10) and the kept one
(CT-11 to CT-16, and the state of the earlier rows). Release 1.2's DROP_COUNT
clear was read against the requirements and :doc:`interface` by a reader who
had no part in it (EC-1 to EC-4); EC-5 and EC-6 came from the ECO work.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The configuration crossed on a single toggle with no acknowledge. Two
       gain writes 20 ns apart change the held data while smp captures it, so
       smp holds a torn gain for a cycle and the loop filter takes a wrong
       step.
     - serious
     - The whole set is held in hclk until smp acknowledges it. A write during
       a pending transfer goes in the next set; the bus never stalls.
     - bench run ``test=config_burst``: back-to-back writes to every
       configuration register during traffic, loop output checked against
       every order in which the sets could arrive
   * - DR-2
     - The metric buffer's read data cannot wait, but the link had one skid
       entry. One cycle of met_ready low mid-frame loses a word, the frame
       arrives 255 words long and met_last is misplaced.
     - serious
     - Port 1 reads are issued against four credits covering the capture
       register, the output register and a two-entry skid buffer.
     - bench run ``test=stalls``: random and long met_ready stalls inside
       and beyond a frame, every word and met_last checked
   * - DR-3
     - The loop bound was counted from the registering edge, not from the
       pins, and the bench was to measure it without seeing inside the
       design.
     - minor
     - Counted from the upstream launch edge, so the frequency register loads
       by E19. An assertion in ``ppmr_rx`` checks every symbol.
     - the assertion in every bench run; seen to fail when its count was
       changed to 13
   * - DR-4
     - Every macro pin was taken to be on met4 with port 1 on the north and
       east edges. The LEF has side pins on met3, addr1[7:8] on the south
       edge and a met4 obstruction over nearly the whole macro, so met4 straps
       over the macros would short.
     - minor
     - Pin sides and layers are read from the LEF; met4 straps stop at the
       macro halos and only met5 crosses the macros.
     - floorplan script (pins found by query); routing, grid and drc checks
       of the first full pass
   * - DR-5
     - In capture, ports timed on test_clk at 20 ns meet registers on the
       12.5 and 13.333 ns burst clocks (sample_data misses by about 8 ns,
       met_* by about 7 ns). In func, scan_in and scan_out meet smp
       registers through the scan-data arc.
     - serious
     - In capture the sample bus and the metric link keep their functional
       budgets on smp_clk and dec_clk; other test-mode ports stay on test_clk
       at 20 ns. Outside shift, scan_in is held by case analysis and scan_out
       is gated by scan_en.
     - sign-off sdc, constrained and slack checks in all three modes
   * - DR-6
     - With framing on the smp side, a dec reset at symbol 100 of a frame
       moves met_last to word 155 for every later frame; drops move it too.
     - serious
     - The frame count and met_last belong to the metric buffer alone. The
       FIFO record is 100 bits with no last flag.
     - bench runs ``test=dec_reset`` and ``test=stalls`` (drops): every frame
       256 words, met_last on the last
   * - DR-7
     - After an smp reset alone, a toggle-based crossing delivers nothing, so
       smp runs on defaults while the registers read the programmed values;
       hresetn alone is the mirror case.
     - serious
     - The smp reset release, synchronized into hclk, asks for the whole set;
       hclk sends the set again after hresetn.
     - bench runs ``test=smp_reset`` (programmed values after the reset) and
       ``test=hclk_reset`` (defaults)
   * - DR-8
     - hresetn through a two-flop synchronizer keeps the slave in reset for
       two edges after AHB releases it, so a write in the first cycle after
       reset completes with OKAY and is lost.
     - serious
     - hresetn is used directly in the hclk domain and timed as a 10 ns input.
     - bench run ``test=hclk_reset``: write and read in the first hclk cycle
       after hresetn rises
   * - DR-9
     - The FIFO flush crossed on its own synchronizer while the reset Gray
       pointer crossed on another, so the reader could see a pointer mid-jump
       after the writer's reset and pop an old record.
     - serious
     - Either reset clears both halves. The other domain's reset reaches each
       side through a synchronizer, which blocks push or pop and then clears
       the pointers synchronously.
     - bench runs ``test=smp_reset`` and ``test=dec_reset`` with the FIFO
       empty, part full and full; crossings check on the final netlist
   * - DR-10
     - The controllers' count flops were clocked by test_clk directly at the
       head of the hclk chain, so the chain mixed two clocks and the shift
       skew against the hclk tree was about 2.5 ns against 0.8 ns.
     - minor
     - The count flops sit on the hclk tree after its test multiplexer and are
       clocked only on a register write or while scan_en is 1.
     - ``make check-scan`` through every chain; ``make check-clocks`` in
       shift (hclk chain skew 0.09 ns)
   * - DR-11
     - With u_dec_ctrl at the east end, dec_clk paths ran about 6 mm (3.7 to
       6.2 ns) against 3.5 ns of insertion; the smp tree reached the FIFO under
       the east pins in 2.9 to 4.6 ns.
     - serious
     - Both controllers sit at their pins at the north end of the west edge,
       each trunk runs east on met4, the FIFO storage moves to the middle of
       the band, and each domain is budgeted from pin to farthest sink.
     - ``make check-clocks`` in every mode; runs/04 and runs/06. Skew is
       met; insertion is still over 3.5 ns and listed as open
   * - SR-1
     - Read data of an SRAM leaves at the next rising edge of its clock. With
       0.6 ns of skew, clk1 of a macro can arrive 0.5 ns before its capture
       register's clock, so dout1 changes before it is sampled. Static timing
       launches dout1 from the falling edge and sees half a period of hold
       margin, and zero-delay simulation passes too.
     - serious
     - Each capture register's clock must arrive no later than its macro's
       clock pin, at both corners in func and capture. The clock tree is
       built for it and a project script checks it.
     - ``make check-clocks`` (order_dout1_ns lines) on the routed layout
   * - SR-2
     - A reset of one domain asynchronously cleared FIFO state read by
       running logic in the other domain, so an empty flag could change
       inside the setup window of the metric buffer's fill counter and leave
       a frame with a stale or missing word.
     - serious
     - As DR-9: the other domain's reset assertion is synchronized into the
       surviving side, blocks push or pop there and then clears its pointers
       synchronously.
     - bench runs ``test=smp_reset`` and ``test=dec_reset``
   * - SR-3
     - A controller whose flops power up with the test_clk side enabled holds
       the fast clock off until a test_clk edge, which never comes where
       test_clk is a static pin; the smp domain never leaves reset.
     - serious
     - test_mode 0 forces the test_clk side off asynchronously, so the fast
       clock starts without any test_clk edge.
     - bench runs ``test=stalls``, ``test=dec_reset`` and
       ``test=capture_burst`` with test_clk static; ``make check-clock-ctrl``
       starts func from random controller state with test_clk held
   * - SR-4
     - Any register write resent FREQ_INIT, and the plan did not say when the
       loop loads it: a METRIC_SCALE write while locked could throw the loop
       back to FREQ_INIT, or a rewrite of the same FREQ_INIT could fail to
       restart acquisition.
     - serious
     - The set carries a load-frequency flag, raised only by a FREQ_INIT
       write and by the resends after a reset. Other writes leave the loop
       state unchanged.
     - bench run ``test=acquisition``: METRIC_SCALE write while locked,
       FREQ_INIT rewritten with the same value
   * - CR-1
     - The plan called the band regions loose, but they are fenced: the AHB
       pins' port buffers and later hold and ECO buffers are not members and
       are pushed out of the regions under those pins.
     - minor
     - The plan calls them fenced and says that later buffers are pushed out.
     - ``make check-plan``; sign-off slack on the AHB ports
   * - CR-2
     - The plan said that each clock gate copy needs no buffer of its own,
       while the tree builder still buffers some copies and pads the ungated
       branches to the gated ones.
     - minor
     - The plan says so, and names the padding as part of the insertion miss.
     - runs/11
   * - CR-3
     - The plan said the pin-clocked controller gate saves 0.2 ns at every
       register, while the tree root gains only 0.12 ns, because the root
       buffer's own delay grew.
     - minor
     - The plan gives both figures with their run.
     - runs/11, controller path table
   * - CR-4
     - The merged tree and floorplan had been judged only by the func clock
       check and sign-off slack and electrical; the read-order margin at the
       fast corner and in capture, hold, equivalence and the controller
       simulation were not recorded on it, and signoff/pending held older
       figures.
     - minor
     - A whole ``make signoff`` on the merged design, with signoff/pending
       updated from it.
     - runs/13
   * - CT-1
     - Balancing ran after the read-order loop and sized down the gates of
       the capture registers with no second look at the order. The
       fast-corner margin of slot buffer macro 1 fell to +0.012 ns at the
       tree stage and to -0.004 ns routed.
     - major
     - Balancing comes first, then the order.
     - runs/15; ``make check-clocks``, order lines at both corners
   * - CT-2
     - The order loop compares late with late at the slow corner and early
       with early at the fast one, on estimated wires, while the clock check
       compares the macro's early arrival with the registers' late one on
       the routed layout. The loop's ratio stands in for the derates only
       while they are uniform below the shared buffer.
     - minor
     - Margin 0.08 ns on top of the ratio 1.11. Routed margins are +0.058 ns
       or more at both corners.
     - ``make check-clocks``
   * - CT-3
     - An order still unmet after eight stages only printed a line.
     - minor
     - The tree stage stops with an error. Forced once with a 5 ns margin.
     - runs/15
   * - CT-4
     - dec stays over 3.5 ns and its skew has little room.
     - major
     - Regions at the hub, the trunk's last stage split, capture gate copies
       of four registers: dec 3.483 ns, skew 0.396 ns. The insertion keeps
       only 17 ps.
     - ``make check-clocks``; open as a weakness
   * - CT-5
     - Tree buffers are placed at centroids with no regard to fences and
       macros; legalizing moves some up to 233 um, so their wires run longer
       than the cluster span assumes.
     - minor
     - None. No tree cell ends in a macro or halo.
     - runs/15 (tree stage log)
   * - CT-6
     - The trunk's reach and the hubs' spans exceed the measured reach, and
       some stages reach 0.6 ns slew before routing.
     - minor
     - See CT-11 and CT-12, which replace it for the kept version.
     - sign-off electrical
   * - CT-7
     - Every tree cell is dont-touch and the ECO repairs no dont-touch clock
       buffer, so a slew miss in the tree would show only at sign-off.
     - major
     - None. No slew miss occurs.
     - sign-off electrical; open as a weakness
   * - CT-8
     - The hclk port buffer drives only the test multiplexer, and the check
       that each fast gate stands on its clock pin was dropped.
     - minor
     - The tree stage stops unless smp_clk and dec_clk each reach exactly
       one fast gate. The hclk buffer stays, because sign-off wants a buffer
       on every port.
     - sign-off electrical (port buffers)
   * - CT-9
     - Sizing leaves down to clkbuf_1, sdlclkp_1 and delay cells leaves slow
       edges on registers; sign-off failed its 150 ps clock pin slew at the
       typical corner (286 ps).
     - minor
     - Leaves and gate copies are sized only while their slew stays under
       0.15 ns at the slow corner; gate copies take at most eight registers
       and ungated leaves are clkbuf_8 of twelve.
     - sign-off clocks
   * - CT-10
     - The plan and the records described the old tree.
     - minor
     - doc/plan.rst, doc/integration.rst and runs/15 describe the new one.
     - runs/15
   * - CT-11
     - With one repeater and a fixed 600 um tail into the hub, dec's root
       buffer drives 2,000 um alone, past the script's reach of 1,400 um;
       slew 0.55 ns at its loads.
     - major
     - None. A second repeater adds a stage and costs dec its insertion.
       The comment says so.
     - ``make clock-stages``; sign-off electrical
   * - CT-12
     - Where regions stand at the hub, they do so however far their loads
       are: one dec region buffer drives 2,527 um to the clk0 leaf of metric
       buffer macro 0, 0.66 ns slew by sign-off's SPEF and 0.74 ns by the
       flow's own extraction, against the SDC's 0.75 ns.
     - major
     - None.
     - ``make clock-stages``; sign-off electrical; open as a weakness
   * - CT-13
     - The SRAM clk1 pins see 173 to 279 ps at the typical corner behind
       wire drivers of a millimetre or more. Sign-off's 150 ps rule counts
       register pins only.
     - minor
     - None. A buffer at each pin costs dec 0.1 ns of insertion.
     - open as a weakness (runs/15)
   * - CT-14
     - The hub split gives 42 hub buffers where 37 were meant, some with one
       region.
     - minor
     - None; it only costs area.
     - runs/15 (tree stage log)
   * - CT-15
     - The order loop's log counted one stage too many.
     - minor
     - It names the wire driver's cell and the stages added.
     - tree stage log
   * - CT-16
     - Placement used the ECO stage's port buffer setting.
     - minor
     - A placement setting of its own.
     - inspection
   * - EC-1
     - hresetn falls while the smp side captures a set. The held set is reset
       asynchronously, so with a clear in transit the capture flop of the
       clear flag can go metastable into the 16 count flops, and the count is
       cleared in part. The other fields can be captured as a mix of old and
       reset values (release 1.1 behaviour), which the interface document
       described as "lost".
     - serious
     - The held clear flag has no reset, so a clear is taken whole or not at
       all. The other held fields keep their reset, because the default set
       that follows the release overwrites them and reloads the loop; the
       document now says so.
     - the RTL patch (no reset on ``held_clear``), ECO sign-off crossings
       and equivalence; no simulation places hresetn on a capture edge, so
       the partial clear was shown by reasoning and a review probe only
   * - EC-2
     - The RTL patch alone fails the release 1.1 bench (``test=registers``
       expects ERROR on a DROP_COUNT write), and no test covers the clear.
     - serious
     - The bench patch changes that one expectation and adds a test of every
       case of the clear.
     - bench runs ``test=registers`` and ``test=drop_clear`` on the patched
       copy
   * - EC-3
     - Two rows of the clear's case table did not match the RTL: after an
       smp reset the clear is taken up to about 20 smp_clk cycles after the
       release (a set in transit goes first), and a clear written right after
       the release can go in a set ahead of the resend.
     - minor
     - The rows give the RTL's behaviour. The outcome (no visible effect) was
       right.
     - bench run ``test=drop_clear`` (smp reset cases)
   * - EC-4
     - The read bound of 12 hclk cycles after CONFIG_BUSY falls was stated
       without a derivation. Worked from the handshakes it is at most 10 to 12
       cycles.
     - minor
     - The derivation is in :doc:`interface`.
     - bench run ``test=drop_clear`` measures the delay on every clear
   * - EC-5
     - smp_rst_n falls while hclk captures a status snapshot. The snapshot is
       reset asynchronously, so a read of STATUS, FREQ_WORD or DROP_COUNT in
       the first three hclk cycles of the reset can return a mix of old and
       zero bits before the status registers clear (release 1.1 behaviour).
     - minor
     - None in release 1.2: it affects only reads made while the domain
       enters reset, and the change request leaves the status path alone.
       The interface document states it.
     - open as a weakness
   * - EC-6
     - The router moved a dec clock leaf wire near a new cell in the first
       ECO layout, adding 1 ps to dec insertion, which has 17 ps of margin.
     - moderate
     - The ECO holds every clock net whose pins did not change, keeps new
       cells 2 um clear of those wires, and fails if any held wire changed.
     - ECO layout stage; ``make check-clocks`` on the ECO database
