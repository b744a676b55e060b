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
had no part in it (EC-1 to EC-4); EC-5 and EC-6 came from the ECO work. The
plan of release 1.3's clock ECO was read the same way, against the
requirements, :doc:`plan`, the clock stage report of release 1.2 and rows
SR-1, CT-7 and CT-11 to CT-13, before any layout was made (CK-1 to CK-13).
The plan that was reviewed placed repeaters on the dec root and on both far
clk0 region nets and put the clk1 buffers at the pins; the kept ECO differs
where the rows say so. The plan of release 1.4's SRAM clock gating was read
the same way, against the requirements, :doc:`plan`, :doc:`clock_controllers`,
the SRAM wrapper, the kit's SRAM and clock gate models and rows SR-1, CT and
CK, before any layout was made (PG-1 to PG-12). The plan of release 1.5's
clock insertion ECO was read against the requirements, :doc:`plan`,
:doc:`clock_controllers` and rows SR-1, CT, CK and PG, together with the
stage's scripts, the check configuration and the measurements of a first
run of the stage (IN-1 to IN-12). The plan of release 2.0, the 100 MHz
grade, was read against the requirements, the limits of both grades,
:doc:`plan`, :doc:`clock_controllers` and rows SR, CT, CK, PG and IN,
before the grade's layout existed, with release 1.5's layout re-timed at
10 ns on our extraction as its test case (GR-1 to GR-8). The grade's
layout, its flow changes and its record were read the same way once the
layout existed (GR-9 to GR-12), and GR-13 came from the mend of GR-10.
Release 2.1's status-read rule, the model's windows and the bench's check
were read against ``ppmr_regs`` and the tracker by a reader who had no part
in them, with directed simulations of each case (ST-1 to ST-14). Release
2.2's fill plan, its scripts and its first layouts were read against the
requirements, :doc:`plan`, rows IN, GR and ST-13 and sign-off's notes on
its decks by a reader who had no part in them, with the fill measured in
the layouts (FL-1 to FL-16). Release 2.3's plan, its ECO stage, its checks
and its sign-off configurations were read the same way against the
release's targets, with the data-path, crosstalk and clock checks run on a
trial of the ECO and on release 2.2 (XT-1 to XT-14).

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
     - ``make check-clocks`` (order_dout1_ns lines) on the routed layout.
       Metric buffer macro 0 had +0.023 ns at the slow corner in release
       1.2; release 1.3 holds every macro to +0.05 ns and gives it +0.149 ns
       at the fast corner (CK-3)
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
     - None in the tree stage. Since release 1.3, ``make check-clocks
       CLOCK_TARGETS=release_1_3`` holds every pin of the three trees to
       0.50 ns at the slow corner and every SRAM clock pin to 150 ps at the
       typical corner, on sign-off's parasitics, and ``make signoff`` runs it
       on the release 1.3 database. Repair after the tree still leaves the
       tree cells alone; the clock ECO is the repair.
     - ``make check-clocks CLOCK_TARGETS=release_1_3`` (runs/18); it fails
       on the release 1.2 database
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
     - Closed in release 1.3. A repeater was tried and cost every dec sink
       0.26 ns. The trunk buffers move back along the root wire instead, to
       1,400 um, and the root wire keeps single width on met3: 0.401 ns at
       the driver and 0.424 ns at the loads.
     - ``make clock-stages`` and ``make check-clocks
       CLOCK_TARGETS=release_1_3`` (runs/18)
   * - CT-12
     - Where regions stand at the hub, they do so however far their loads
       are: one dec region buffer drives 2,527 um to the clk0 leaf of metric
       buffer macro 0, 0.66 ns slew by sign-off's SPEF and 0.74 ns by the
       flow's own extraction, against the SDC's 0.75 ns.
     - major
     - Closed in release 1.3. The region buffers of the clk0 leaves of
       metric buffer macros 0 and 1 moved onto the root wire above their
       macros; their wires run only down the channels (0.326 and 0.454 ns at
       the leaves). These two branches have one stage fewer than the rest of
       dec, so the two write clocks come 0.36 to 0.57 ns before the
       earliest dec register; their write paths keep 7.2 ns or more of
       setup slack.
     - ``make clock-stages`` and ``make check-clocks
       CLOCK_TARGETS=release_1_3`` (runs/18)
   * - CT-13
     - The SRAM clk1 pins see 173 to 279 ps at the typical corner behind
       wire drivers of a millimetre or more. Sign-off's 150 ps rule counts
       register pins only.
     - minor
     - Closed in release 1.3. The last clk1 buffer moved onto its wire about
       250 um before the pin (a second buffer for metric buffer macro 0),
       which leaves every SRAM clock pin at 84 ps or less at the typical
       corner. It costs dec insertion about 0.1 ns (3.314 ns) and the read
       paths of macro 0 setup slack at the typical corner (CK-14).
     - ``make check-clocks CLOCK_TARGETS=release_1_3`` (runs/18)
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
   * - CK-1
     - The plan misses its dec insertion target. From the stage figures the
       root repeater alone costs every dec sink about 0.15 ns and the other
       changes 0.1 to 0.3 ns on the macro pins, which puts metric buffer
       macro 2's clk1 at about 3.51 ns against 3.40.
     - serious
     - The root repeater and both clk0 repeaters were dropped after trial
       layouts (0.26 ns on every dec sink for the root repeater). The trunk
       buffers move back along the root instead, the far clk0 region
       buffers move onto the root, and the rerouted clock nets keep single
       width on met3. dec reaches 3.314 ns.
     - trial layouts and the kept layout in runs/18; ``make check-clocks
       CLOCK_TARGETS=release_1_3``
   * - CK-2
     - The specification's 3.5 ns is judged in ``make signoff`` on the
       flow's own extraction, 0.28 ns above sign-off's for dec (3.484 against
       3.206 ns in release 1.2). The ECO could meet its targets on sign-off's
       SPEF and fail that check.
     - serious
     - The two extractions differ on the long clock nets: on the dec root of
       release 1.2 ours gives 382 fF and 357 ohm, sign-off's 286 fF and
       1,024 ohm. The release 1.3 check judges the specification's limits
       and the targets on sign-off's SPEF, since sign-off is the project's
       judge. The flow's own figure for release 1.3 is recorded beside it
       and is over 3.5 ns (runs/18).
     - ``make check-clocks CLOCK_TARGETS=release_1_3`` (refuses to run
       without sign-off's SPEF); runs/18 gives both figures; open as a
       weakness
   * - CK-3
     - Target 4 calls the read order "kept", but metric buffer macro 0 is at
       +0.023 ns (slow) and +0.049 ns (fast). Moving its single clk1 buffer
       to the pin turns the order negative at both corners and breaks the
       0.50 ns target at the region buffer.
     - major
     - Macro 0 gets a second clk1 buffer; its order is +0.332 ns (slow) and
       +0.149 ns (fast).
     - ``make check-clocks CLOCK_TARGETS=release_1_3`` order lines, func
       and capture, slow and fast
   * - CK-4
     - Release 1.2's rule holds the nets of moved or resized cells, destroys
       their wires and never routes them. Holding every signal net as well
       risks an unroutable run in the channel mouths.
     - major
     - A net is routed again when any of its cells moved, changed master or
       had a pin reconnected, and every other net, clock or signal, is held.
       New and moved cells take rows with no held met1 or met2 wire over
       them. Routing finished with no marker in every trial; the stage fails
       if a held wire changed.
     - ECO stage log (held and routed lists); sign-off routing and
       [frozen]
   * - CK-5
     - The resized region_dec_9 moves its input pin, so the trunk net of
       eight region buffers is routed again, and the faster leaf takes hold
       slack from paths that it launches.
     - major
     - Taken as is. The trunk net is routed again anyway, since the trunk
       buffers moved. Hold in every mode and corner is within 0.6 ps of
       release 1.2.
     - sign-off slack and goals
   * - CK-6
     - Halfway along the root lies inside the decision band fence, where the
       legalizer would push a repeater to a place nobody chose.
     - major
     - No repeater; the trunk buffers go to the root wire at 1,400 um, in
       free rows found by the stage, within 9 um of the wanted place.
     - ECO stage log
   * - CK-7
     - The clk0 repeaters add delay (0.11 and 0.19 ns), region_dec_1 needs
       none for target 1, and the hold at the write pins of macros 0 and 1
       is not looked at.
     - major
     - No clk0 repeater. Both region buffers moved onto the root, which
       makes their write clocks early, not late; hold at the write pins
       grows, and their setup slack (7.2 ns or more at the slow corner in
       release 1.3) takes the earlier clock.
     - sign-off slack; ``make clock-stages``
   * - CK-8
     - All seven antenna load cells of the trees sit on nets that the ECO
       changes.
     - minor
     - None is removed. On a moved clk1 buffer's net, an antenna load up the
       wire from the buffer's new place follows the long part onto the
       buffer's input (antload31 and antload57); the others stay where they
       are. Antenna repair and the check run on every rerouted net.
     - sign-off antenna; [frozen] exceptions
   * - CK-9
     - The stage counts of the branches were never equal, and the plan does
       not list them.
     - minor
     - runs/18 lists every branch whose count differs, with the reason.
     - ``make clock-stages`` (summary of cells from the clock pin)
   * - CK-10
     - The order cells and their nets are named with offset numbers, so a
       script that finds the clk1 driver by name can take the wrong macro.
     - minor
     - The stage traces each chain from the macro's clk1 pin.
     - ECO stage log
   * - CK-11
     - New cells and nets could be resized or buffered by a later repair, and
       the new wires need their rule.
     - minor
     - New cells are dont-touch, no repair runs in the stage, and the
       rerouted clock nets get a rule of their own (single width on met3,
       double width and spacing on met4).
     - ECO stage log; ``make clock-stages``
   * - CK-12
     - Capture mode is missing from the order figures.
     - minor
     - The release 1.3 check covers func and capture at the slow and fast
       corners.
     - ``make check-clocks CLOCK_TARGETS=release_1_3``
   * - CK-13
     - No [frozen] exceptions and no size goals.
     - minor
     - signoff/ppmr_rx_eco2.toml lists every moved, resized, added or
       reconnected cell with its reason; the goals (25 cells added, 70 nets
       rerouted) are the review's estimate before the first layout.
     - sign-off frozen and goals
   * - CK-14
     - Found in the trial layouts. With its second clk1 buffer, macro 0's
       read data leaves later, and its read paths become the worst setup
       paths of func and capture mode at the typical corner, 85.6 ps under
       release 1.2's worst (4.442 against 4.527 ns), where target 4 allows
       10 ps. Target 4's order floor at the fast corner and this clause
       leave a window of about 20 ps for the clk1 arrival.
     - major
     - Not met. Three further layouts moved the first buffer along the wire
       (best 57.2 ps under, with the pin's edge at 141 ps against 150) or
       upsized 39 cells of the read paths (37.6 ps under, and the fast
       corner 11.4 ps under). The kept layout is the first; the miss stands
       in signoff/pending.
     - sign-off goals (setup slack per mode and corner against release
       1.2); runs/18
   * - PG-1
     - The plan's own figures miss the dec insertion target. dec reaches
       3.314 ns on metric buffer macro 1's clk1 in release 1.3, and a gate
       in place of each last clk1 buffer adds 0.05 to 0.10 ns by the plan's
       figures, which are also low: the slow Liberty gives a sdlclkp_4 0.13
       to 0.15 ns more than a clkbuf_16 at 30 fF.
     - serious
     - Each pin's arrival was measured on the first layout (runs/19). Macros
       1 and 2 came to 3.403 and 3.407 ns. The antenna load cells on the
       rerouted clk1 and region nets, which the new wires no longer need,
       were removed, which brought the latest dec pin to 3.386 ns. The
       target stays at 3.40 ns.
     - ``make check-clocks CLOCK_TARGETS=release_1_4``; runs/19 (layouts)
   * - PG-2
     - Release 1.3's thresholds hold smp to no growth over 3.160 ns, and
       smp's latest sink (slot buffer macro 0's clk1) gets a gate.
     - moderate
     - The release 1.4 configuration holds smp and dec to 3.40 ns at the
       slow corner, as the release's targets state, and hclk to no growth.
     - ``make check-clocks CLOCK_TARGETS=release_1_4``
   * - PG-3
     - No setup goal for release 1.4, and the plan said the read paths keep
       their slack at the slow corner, which is wrong: the macro's clock is
       timed with the slow cells, and macro 0's slowest read path loses
       about 0.12 ns there.
     - moderate
     - The configuration has setup goals at ss and hold goals at ss and ff
       against release 1.3, as the targets state, and the sentence is
       corrected. Setup at tt and ff is reported beside release 1.3's.
     - sign-off slack and goals of ``signoff/ppmr_rx_eco3.toml``
   * - PG-4
     - A gated port's clock stops low after each access, the phase in which
       the kit's views place the access, and none of them says what a long
       low phase does. With a pulse in slot 15 the slot buffer's write port
       stops after the slot 15 write and the read port reads that word
       three cycles later; the metric buffer does the same with a frame's
       last word at the end of traffic.
     - moderate
     - Kept as planned and written down in :doc:`plan` as an assumption
       resting on the model (the macro holds its output, and a held word
       line does no harm). The alternative, a deselected edge after every
       access, breaks the release's gating target, which allows edges only
       in selected cycles. Listed in the README.
     - ``make check-sram-gating`` (edges and selects per cycle); not
       covered in silicon terms
   * - PG-5
     - The ECO routes again two dec region nets that also carry register
       branches, so dec register clocks can move.
     - moderate
     - Not held: the gates' input nets change pins. The skew and hold
       growth are measured: dec register skew 0.303 ns against 0.301 ns at
       the slow corner, and hold within the goals.
     - ``make check-clocks CLOCK_TARGETS=release_1_4`` (skew_growth);
       sign-off hold goals
   * - PG-6
     - The plan does not say what proves the ECO, and the cone tool of
       release 1.2 reads a clock gate as a register and drops clock pins.
     - minor
     - The stage does not use the cone tool. It finds each gate's branch
       from the macro's clock pin and takes the enable from the same
       macro's chip select. Sign-off's equivalence of the final netlist
       with the synthesized patched RTL, and of that with the RTL, is the
       proof.
     - sign-off equiv and rtl of ``signoff/ppmr_rx_eco3.toml``
   * - PG-7
     - Nothing checks a gate's test enable: equivalence holds scan_en at 0
       and the bench runs in func only.
     - minor
     - ``make check-sram-gating`` has a shift run in which every pin must
       see every test_clk pulse with its chip select high.
     - ``make check-sram-gating`` (shift)
   * - PG-8
     - A count of edges cannot tell one macro's gate from another's or an
       enable one cycle off, and the plan names no bad input.
     - minor
     - The check compares per edge: every edge must fall in a cycle in
       which the macro's port is selected, and every such cycle must have
       one. It fails on release 1.3's netlist and on two altered netlists
       (a gate enabled for good, a read gate on the write enable).
     - ``make check-sram-gating``, ``make check-sram-gating-faults``
   * - PG-9
     - The plan names no test of the new enables. A gate enabled for good
       and a gate with its test enable low change no function, and with the
       clock stopped the model holds dout, so a capture one cycle late
       passes on isolated reads.
     - minor
     - The first two are caught by the gating check (func and shift runs).
       The bench was locked for release 1.4. Since release 1.5 a checker
       bound into the metric and slot buffers fails any capture bit that
       is not clocked exactly at the edge after its read. Sign-off's bench
       may not reach inside the design, so the checker runs through its own
       targets on every release's RTL and on the netlists of releases 1.4
       and 1.5, and a mutant that captures each slot buffer read again one
       cycle late passes the bench alone and fails with the checker.
     - ``make check-sram-gating``; ``make check-capture``,
       ``check-capture-mutant``, ``check-capture-netlist``
   * - PG-10
     - The power estimate drops the wires that move in front of the gates,
       and gates that pass 77% of cycles draw more than 3 uW.
     - minor
     - The estimate is corrected in :doc:`plan` and the record gives
       sign-off's figure beside it. Every SRAM figure rests on the
       typical-only view's 13.8 pJ per edge.
     - sign-off power; ``flow/power_groups.py``
   * - PG-11
     - The cell goal of 50 is tight, and the removed buffers are not listed
       as [frozen] exceptions.
     - minor
     - Every removed buffer and antenna load cell, the gates and the macros
       are listed with their reason. The goal stays at the review's
       estimate.
     - sign-off frozen and goals
   * - PG-12
     - The plan names only two checks on the release 1.4 database.
     - minor
     - ``make signoff-eco-power`` runs SCAN, CLOCK_CTRL and XPROP on the
       release 1.4 netlist, the gating check, the release 1.4 clock check
       and its failure on release 1.3, the power, stage and extraction
       tables, the shift path check and the hand-off views.
     - ``make signoff`` (runs/19)
   * - IN-1
     - Release 1.5 is built but not signed off or checked by any target:
       ``make signoff`` stops at release 1.4, and the release 1.5 clock
       check and its fault case run on no database of release 1.5.
     - major
     - ``make signoff-eco-insertion`` runs sign-off, the netlist
       simulations, the gating and read capture checks, the release 1.5
       clock check on both extractions and its fault case, the
       specification's clock check on our extraction, the stage's fault
       cases, the study, stage, power and density tables, the shift path
       check and the hand-off views; ``make signoff`` runs it.
     - ``make signoff`` (runs/20)
   * - IN-2
     - The density before and after is neither measured nor shown within
       the kit's density rules, and an estimate puts release 1.4 under the
       minimum in most windows already.
     - major
     - ``flow/fill_density.py`` measures drawn metal and fill per 700 um
       window stepped by 70 um against the kit's ranges, and lists each
       window's change. Release 1.4 is under the minimum on every layer in
       nearly every window, and release 1.5 lowers windows by at most 2.9
       points. Not met; the windows over the SRAM rows cannot reach the
       minimum, and the miss stands in signoff/pending.
     - ``make eco-insertion-density``, ``make check-density-faults``
   * - IN-3
     - On our extraction the hclk reference is release 1.4 with its fill,
       so the 38 ps that the clearance gives back could hide load added by
       a rerouted wire; hclk growth is held only at the slow corner.
     - minor
     - The reference on our extraction is release 1.4 with the fill already
       cleared (2.073 ns), and the typical and fast corners have
       references too. The skew references stay as laid.
     - ``make check-clocks CLOCK_TARGETS=release_1_5``
   * - IN-4
     - The new capture-mode branch has never failed, and on sign-off's
       parasitics release 1.4 already meets every release 1.5 target.
       On our extraction release 1.4 also misses the tree transition
       (0.530 ns at clock_hub_smp_0_net).
     - minor
     - The fault case runs func and capture and needs the dec insertion to
       fail in both. No release puts dec over 3.40 ns on sign-off's
       parasitics, so the sign-off branch is seen failing on release 1.2's
       database with its own SPEF (read order of metric buffer macro 0
       +0.023 ns, dec tree transition 0.664 ns, skew growth, ungated SRAM
       clock pins). Its 3.40 ns insertion bound itself has not been seen
       failing.
     - ``make eco-insertion-clock-fault``, ``make check-clocks-signoff-fault``
   * - IN-5
     - Three figures of the plan do not match the first run: macro 1's clk1
       is 3.402 ns, not under 3.40; the moved pin gains 101 ps (sign-off)
       and 129 ps (ours), not 60; the read net is 702 um.
     - minor
     - Corrected in :doc:`plan`; the record gives the measured figures.
     - runs/20
   * - IN-6
     - The stage put the met4-only rule on every rerouted clock net, so the
       region net lost its double width on met3, grew, and moved the
       removal and hold slack of its 32 registers by up to 36 ps.
     - minor
     - Each rerouted net now keeps its own rule (clock_double on the region
       net, clock_met4 on the read net), and the stage fails on a clock net
       without one. On the kept layout the open timer gives the region's
       registers 7.6 ps less removal slack at ss (1.337 ns) and at most
       2 ps less hold and removal slack at ff, in func.
     - ECO stage log; sign-off goals
   * - IN-7
     - The rerouted region net couples 9 fF onto a held net with hold paths
       and 8 fF onto a scan enable net, and no crosstalk analysis is run.
     - minor
     - Not covered; no crosstalk delay analysis is made in any release.
       Listed in the README.
     - none
   * - IN-8
     - The stage's checks have never failed: an empty or missing routing
       report reads as no marker, and the fill clearance and held-wire
       checks have no bad input.
     - minor
     - The routing check fails without a report, and the stage checks
       after the clearance that no fill is left within it.
       ``make eco-insertion-faults`` plants a fill square over the dec root
       and a short to a routed wire and needs both found. The held-wire
       check runs unchanged on a reroute whose router call then adds a stub
       to a held net or removes its wire, and stops on both. It is not seen
       catching a wire that a real router moved.
     - ``make eco-insertion-faults``, ``make check-held-wire-faults``
   * - IN-9
     - The setup and hold goals were rounded 0.1 ps loose.
     - note
     - They are release 1.4's sign-off figures less exactly 10 ps.
     - sign-off goals
   * - IN-10
     - The cut study is not monotonic (no cut resistance gives 3.475 ns,
       half gives 3.446 ns), so the double-cut estimate rests on one point.
     - note
     - Double cuts are not used; the estimate is quoted as such.
     - ``make eco-insertion-study``
   * - IN-11
     - The clock check does not confirm that the sign-off parasitics it
       reads belong to the checked layout.
     - note
     - With sign-off's SPEF the check extracts the checked layout with the
       corner's rules and the kit's cut resistances and needs every routed
       net in the SPEF with the same pins and totals within 0.5%. Release
       1.4's SPEF on release 1.5's layout fails on 26 nets.
     - ``make check-clocks-spef-fault``
   * - IN-12
     - The stage lays the whole fill again, so the GDS differs everywhere,
       and [frozen] does not look at fill.
     - note
     - Stated in the record; sign-off's DRC and LVS run on the new GDS.
     - sign-off drc, lvs
   * - GR-1
     - The grade's first flow laid fill 1.5 um from wires on their own
       layer (3 um stock), which the plan did not state. Release 1.5's
       layout with its fill laid again that way gives dec 3.431 ns against
       3.402 ns, 19 ps inside the 3.45 ns target.
     - moderate
     - The stock 3 um stays. On the grade's first layouts 1.5 um also cost
       the capture-mode reset path 0.42 ns under the data-path check's
       grounded bound. Spacing fill by each path's slack was not built.
     - ``make check-clocks CLOCK_TARGETS=release_2_0``,
       ``make check-datapath``
   * - GR-2
     - Setup repair in the ECO rounds used no margin on an extraction
       without fill, and the fill came afterwards with no repair behind it.
       On release 1.5's layout at 10 ns the fill takes up to 40 ps from the
       285 endpoints within 0.5 ns of failing.
     - moderate
     - Every repair of the grade keeps 0.45 ns of setup to spare, and the
       data-path check times the final database with the fill, bounded by
       grounded fill for late paths.
     - ``make check-datapath``, ss and ff, every mode
   * - GR-3
     - The plan's -1.19 ns came from sign-off's parasitics. Our extraction
       of release 1.5 at 10 ns gives -1.331 ns with 233 failing endpoints,
       and the placement estimate is optimistic by 0.19 ns per endpoint
       (median). Tree and global-route repair used no setup margin.
     - moderate
     - The plan quotes release 1.5 at 10 ns on our extraction, and the
       grade's repairs keep 0.45 ns to spare (GR-2).
     - runs/21, figures per stage on the estimate and on our extraction
   * - GR-4
     - Every loop stage from E10 to E13 fails at 10 ns on release 1.5's
       layout (integrator -1.17 ns, cross products -1.14 ns, frequency word
       -0.93 ns), and the plan had no course if layout could not close them.
     - moderate
     - The plan states that the grade closes by synthesis and layout alone,
       and that a further loop stage would be a change of function with its
       own interface, model, bench and review. The grade's synthesis and
       placement leave the tracker within 0.05 ns of the clock before
       repair.
     - sign-off setup at ss; the loop-bound assertion in ``ppmr_rx``
   * - GR-5
     - sample_valid reaches the framing flops through eleven cells, with
       0.180 ns of slack on release 1.5's layout at 10 ns, where the plan
       budgets registers at the pins.
     - moderate
     - The plan budgets the framing path (about 3.8 ns of logic and wire),
       and the grade's setup margin covers these endpoints.
     - sign-off port budgets and setup, func and capture
   * - GR-6
     - The half-cycle read budget of 3.9 ns was 0.7 ns high: it left out
       the read order (0.60 ns) and the capture register's setup, and
       derated the clock to data twice.
     - minor
     - The plan gives about 3.2 ns, of which the paths use 0.64 ns.
     - sign-off setup on the read paths, ss
   * - GR-7
     - The plan kept 13.333 ns wherever smp_clk is not involved, but the
       grade's constraints bound both domain resets at 10.0 ns, and in
       capture dec_rst_n crosses the block to the lower macro row.
     - minor
     - The 80 MHz constraints bound both resets by the smp period, so the
       grade bounds them by 10.0 ns, and the plan says so. The path is held
       to it by the setup margin (GR-2).
     - sign-off slack and ``make check-datapath``, capture mode
   * - GR-8
     - The controller programming note and the plan's clocking table gave
       80 MHz times only.
     - minor
     - Both give the grade's times (first pulse 50 to 60 ns after scan_en
       falls, pulses 10 ns apart).
     - ``make check-clock-ctrl-r20`` on the grade's final netlist
   * - GR-9
     - The far-region rule misses lower-row metric buffer macro 1's clk0
       gate. It lies 1,487 um from the dec hub, 13 um inside the 1,500 um
       reach, so its region buffer stays at the hub and drives a 1,547 um
       net whose edge, 0.495 ns on sign-off's parasitics, is the dec tree's
       worst against the 0.50 ns target. The record and the plan first
       described two far regions.
     - moderate
     - Not changed in release 2.0: the layout meets the target, and moving
       macro 1's region puts a fifth load on the dec root, whose edge is
       0.482 ns on our extraction. A rule by the edge that the region
       buffer would drive, rather than a fixed reach, is left for a later
       release. The record and the plan now describe the tree as built.
     - ``make check-clocks CLOCK_TARGETS=release_2_0``, tree pins on both
       extractions
   * - GR-10
     - The far-region rule acts only where a domain has no more than
       ``clock_direct_regions`` (24) regions, and dec has exactly 24. One
       more region, from a small netlist or placement change, sends dec to
       the hub-buffer branch, which ignores the reach with no message; with
       regions among their loads layout e had its latest dec register at
       3.579 ns.
     - moderate
     - Not changed in release 2.0, whose tree is as checked. Release 2.3:
       the hub-buffer branch places a region beyond the reach half way out
       on a hub buffer of its own, as the direct branch does, whatever the
       domain's region count. A grade may name regions that keep a shared
       hub buffer; release 2.0's grade names smp region 0 (GR-13), so
       releases 1.1 to 2.0 rebuild their tree step byte for byte. Making
       the step stop instead would have stopped release 2.0's own smp tree.
     - ``make check-clock-reach`` on release 2.0's placement, and
       ``check-clock-reach-faults``: dec forced into the hub-buffer branch
       passes with the rule and fails with its far region kept back
   * - GR-11
     - Every stage of every release sources the file that FLOW_GRADE names
       in the environment, and the stamps of releases 1.1 to 1.5 hash only
       files. With FLOW_GRADE left set in the shell, ``make floorplan``
       builds release 1.1 with the grade's settings and no message, and a
       later run without it keeps that database.
     - minor
     - Release 2.1: the top-level make drops a FLOW_GRADE that comes from
       the shell, with a message, and release 2.0's recipes set the grade
       for their sub-makes. ``make FLOW_GRADE=...`` on the command line
       still passes it on, and a build already made with the grade is not
       rebuilt by itself, since the stamps do not hash the variable. The
       logs do not name the grade, because that would change the settings
       file that every stage hashes.
     - a fresh build of releases 1.1 to 1.5 with FLOW_GRADE exported gives
       the recorded DEFs, where the earlier Makefile gave release 1.5 the
       grade's floorplan and another DEF (runs/22)
   * - GR-12
     - The plan said that sign-off passes at both grades, where the record
       gives the 100 MHz verdict as open, and the layout's first sign-off
       runs ended FAIL on the record check alone, since they ran without
       ``--record``.
     - note
     - The plan states the 100 MHz verdict as open with its reason, and the
       release run signs off both configurations with ``--record``.
     - ``make signoff``, runs/signoff.csv
   * - GR-13
     - Found while GR-10 was mended: smp has 68 regions and has always
       taken the hub-buffer branch, so the reach never applied to it. Its
       region 0 lies 1,569 um from the hub, beyond the reach, on a shared
       hub buffer in release 2.0's layout.
     - note
     - Kept in releases 2.0 to 2.3, whose smp tree meets its targets (edge
       0.478 ns, insertion 3.363 ns on our extraction). Release 2.0's grade
       names the region, and any other far region now moves.
     - ``make check-clock-reach`` reports it as kept
   * - ST-1
     - An smp_rst_n pulse shorter than about 10 ns can pass between two hclk
       edges without reaching the hclk side's synchronizer. The smp side is
       reset while the hclk side neither clears the status register nor
       sends the set again, so the smp copy keeps FREQ_INIT 0x0000 and
       LOCK_THRESH 0x040 while the registers hold other values and
       CONFIG_BUSY reads 0. In 300 pulses of 1 ns the review saw 20 missed
       at 80 MHz and 34 at 100 MHz.
     - major
     - The RTL and the layout do not change in release 2.1. The interface
       requires smp_rst_n to stay low for at least 3 hclk cycles (60 ns),
       and the integration notes repeat it. A later release could stretch
       the reset into the hclk domain.
     - ``make check-status-unit`` (100 pulses of 60 to 120 ns at each grade,
       none missed); ``make check-status-unit-faults`` (1 ns pulses, 5 and
       15 of 100 missed)
   * - ST-2
     - A short smp_rst_n pulse that ends while a status request is inside
       the hclk synchronizer leaves three transitions in the handshake
       instead of one. The hclk side then copies every 40 to 60 ns, against
       the rule's 120 ns or more, and a copy can meet a change of the
       snapshot (2.5 ns apart at 80 MHz, on the same edge at 100 MHz), so a
       read can return a mix of two snapshots. The sign-off configuration's
       reason for the snapshot crossing did not hold after such a pulse.
     - major
     - The same 3-cycle minimum, which covers the pulses of up to 18 ns that
       gave the fast handshake in the review. The crossing's reason in each
       sign-off configuration states the condition.
     - ``make check-status-unit`` (copy spacing and ages with 60 to 120 ns
       pulses); the fast handshake itself only in the review's directed
       simulation
   * - ST-3
     - After an smp_rst_n pulse shorter than 3 Th - 2 Ts an old acknowledge
       can still be high when the smp side restarts, so the first fresh
       snapshot came up to 16 smp_clk edges after the release, later than
       the rule's 5 Ts + 3 Th.
     - minor
     - The rule says that its reset figures need the minimum pulse.
     - ``make check-status-unit``: first snapshot within 119.6 and 108.1 ns
       of the release (rule 122.5 and 110 ns)
   * - ST-4
     - After hresetn the first copy can be the snapshot that the smp side
       held through the reset, and its own copy, due up to 3 hclk cycles
       after the fall, is lost. Reads until the second copy returned
       snapshots up to the low time plus 261 ns old at 80 MHz, beyond the
       age bound, which the rule stated with no exception.
     - major
     - The rule gives the exception: up to the low time plus 11 Th + 6 Ts
       until the second copy. The first statement of the exception (low
       time plus 8 Th + 6 Ts) failed the unit bench and was corrected.
     - ``make check-status-unit`` (100 hresetn pulses a grade: low time
       plus 261.0 and 258.0 ns, rule 295 and 280 ns); the bench's reads
       after hresetn in the hclk_reset run
   * - ST-5
     - CONFIG_BUSY = 0 does not mean that LOCK and FREQ_WORD show the set
       just written. After a FREQ_INIT write the first STATUS read with
       CONFIG_BUSY = 0 returned LOCK 1 from before the restart in 100 of 100
       trials. The rule gave the 12-cycle bound for DROP_COUNT only, though
       the restart happens on the edge of the clear.
     - major
     - The rule applies the same bound to LOCK and FREQ_WORD after every set
       with the load-frequency flag, the default set after hresetn
       included.
     - ``make check-status-unit`` (12 FREQ_INIT writes and 12 hresetn pulses
       a grade: the old loop read up to 5 and 6 hclk cycles after
       CONFIG_BUSY reads 0, rule none from 12)
   * - ST-6
     - The smp reset clears the snapshot asynchronously, and a copy can take
       it on the same edge (38 of about 6,600 pulses within 0.5 ns), so each
       bit of a read in the first three cycles can be old, cleared or
       metastable. The rule called it a value taken during the reset.
     - minor
     - The rule calls such a read undefined and tells software to discard
       it.
     - none: the bench reads status only from the eighth line after an
       smp reset
   * - ST-7
     - The consistent read (FREQ_WORD, STATUS, FREQ_WORD) was stated for
       back-to-back transfers only. With the third data phase 9 cycles
       after the first, 59 of 528 accepted triples at 80 MHz paired LOCK
       with a word of another snapshot.
     - minor
     - The rule allows idle cycles while the first and last data phase
       start at most 6 hclk cycles apart, since two copies are at least 7
       apart.
     - ``make check-status-unit`` (back to back: 298 and 292 of 400 triples
       with equal words, each LOCK paired right); the bench's consistent
       read in every loop check
   * - ST-8
     - Every bound of the rule is an outer bound: measured ages are 42.5 to
       195 ns at 80 MHz and 50 to 200 ns at 100 MHz, and copies come every
       8 hclk cycles. The loose lower bound lets a copy one cycle early pass
       the top-level bench at 10 ns.
     - minor
     - The rule keeps the derived bounds and gives the measured figures
       beside them. The unit bench catches the early copy.
     - ``make check-status-unit``; ``make check-status-unit-faults``
       (one-stage request synchronizer: ages of 34.7 and 33.4 ns fail)
   * - ST-9
     - The model gave the word update of a symbol whose E13 edge falls after
       an smp reset, which the RTL never makes, and applied a symbol's
       update after a load on its E12 edge, where the tracker's load wins.
       The bench then rejects a correct design (a reset placed before a
       symbol's E13 edge failed at both grades). No case of the bench hit
       either.
     - major
     - ``loop_states`` drops the cut update and ``restart_wins`` keeps the
       load. A load on E13, or a restart span over an update edge, stops
       the model with an assertion.
     - the review's reset case, which fails with the earlier model and
       passes with this one at both grades (runs/22)
   * - ST-10
     - The STATUS reads of the CONFIG_BUSY polls and the reads around
       hresetn were not judged, so a status register that hresetn does not
       clear passed every run at both grades.
     - major
     - The bench judges the LOCK bit of every poll in traffic, and a STATUS
       and a FREQ_WORD read after each hresetn by the rule's exception. Those
       reads land on the third and fourth hclk edges after the release,
       where the held snapshot may already be in, so the top-level bench
       still passes that fault. The unit bench requires 0 on the first two
       edges.
     - ``make check-status-unit``; the fault itself is not planted in the
       project's targets
   * - ST-11
     - The check of LOCK against its word was reached by chance: 3 or 4 of
       acquisition's 17 LOCK changes had a loop check soon after, and LOCK
       taken from the snapshot before its word's passed at 10 ns at every
       hclk phase.
     - minor
     - The model places a loop check 6 lines after each LOCK change that it
       knows (16 in acquisition).
     - ``make check-status-reads-faults``, fault ``lock_lag``, at both
       grades
   * - ST-12
     - The status target passed a run that judged no read, and DROP_COUNT is
       judged only by the drop ranges: DROP_COUNT one snapshot late passes
       acquisition at both grades.
     - minor
     - The bench prints the reads that it judged, and
       ``check-status-reads`` requires 350 (acquisition judges 422 and 419).
       DROP_COUNT reads keep their range checks, which catch the late count
       in drop_clear at 12.5 ns and smp_reset at 10 ns.
     - ``make check-status-reads``; an acquisition case with its loop checks
       removed judged 2 reads and failed the target (runs/22); since release
       2.2 judged DROP_COUNT bursts in dec_reset catch the late count
       (``make check-status-reads-faults``, fault ``drop_lag``)
   * - ST-13
     - The bench's window admitted a state that starts less than one
       smp_clk period before its late end; the resend span was 20 lines
       where the derivation gives 14; held capture lines are time-stamped
       at the resume; the status targets ran release 1.2's RTL under the
       name of release 1.5; and the hclk_reset run fails at 10 ns with the
       hclk offset at 4.9 or 14.2 ns, since an smp edge then takes the cut
       set.
     - note
     - The window counts discrete smp edges, the span is derived from the
       periods, the model asserts that no loop state starts or ends on a
       held line, and the targets run the RTL of releases 1.4 to 2.1. The
       hclk_reset phase dependence is older than release 2.1; release 2.2
       states which cut sets can be captured, and the model and bench
       accept exactly those.
     - ``make check-status-reads``; ``make check-reset-phases`` (16 phases
       of hclk and dec_clk, both grades), whose failures before the change
       are kept in tests/status_reads/reset_phases_before.log
   * - ST-14
     - Wording: "at most two words" fails for symbols without guard slots
       or across a restart, the synchronizer latency leaves out
       metastability, and the integration notes said that STATUS reads 0
       during an smp reset, where CONFIG_BUSY can read 1.
     - note
     - Each sentence is corrected.
     - none needed
   * - FL-1
     - The clock class took only nets marked as clock in the database. The
       outputs of the clock controllers' gates and of the hclk mux, which
       drive every clock root, are marked as signal nets, so fill lay
       0.43 um from the hclk mux output's met3 wire, and the ECO's own
       clearance check used the same test.
     - major
     - The clock class is the clock network found on the timing graph,
       from each clock source to the register and SRAM clock pins (654
       nets, the 7 missing ones included), and every class's keep-outs are
       checked on the final GDS.
     - ``flow/check_fill_keepouts.py`` in ``make signoff``, and its
       planted keep-out (``make check-fill-keepouts-faults``)
   * - FL-2
     - The timing class kept one path per endpoint, so 4,169 nets with a
       pin under 1.5 ns of slack were in no class.
     - major
     - The class takes every net whose driver has less slack than the
       limit, since every path through the net passes its driver (1.2 ns,
       about 1,800 nets).
     - ``make check-datapath`` at both grades against release 2.1's
       figures (FL-6)
   * - FL-3
     - The clearances cost windows that the densest fill brings into
       range, and the window report could not tell a window lost to a
       clearance from one the engine missed.
     - major
     - Listed as a miss of target 1 with its figures: the report gives
       each window's fillable area, the part the keep-outs take and the
       densest figure. The clearances were relaxed as far as the timing
       targets allowed over four layouts (runs/23).
     - ``make r22-density``, which fails on these windows
   * - FL-4
     - The plan said the kit's density check had windows; the kit's
       KLayout density deck bounds each metal from above over the whole
       die, and only its Magic density script takes windows.
     - major
     - The plan names each and says that our report judges the windows.
     - none needed
   * - FL-5
     - "Cannot reach" was judged against the kit's fill generator, whose
       squares and distances are settings, not DRC rules; filling the
       whole fillable area would bring most listed windows, and every met5
       window, over the minimum.
     - major
     - The plan defines the term against the kit's squares and says why;
       each listed window carries both its densest-fill and its
       whole-area figure.
     - ``make r22-density`` (the window list)
   * - FL-6
     - The targets on our extraction (setup within 50 ps and hold within
       10 ps of release 2.1) had no check.
     - major
     - ``flow/datapath_reference.py`` compares every mode and corner at
       both grades with release 2.1's tables (tests/datapath/).
     - ``make signoff``, and ``make check-datapath-reference-faults``
       (setup raised by 1 ns fails in all six modes and corners); the
       layout with clocks 1 um clear failed it on hold
   * - FL-7
     - The plan's table left out the fast corner, where the first layout
       lost 12 and 20 ps of hold, and the hclk growth bound is judged only
       in func at the slow corner.
     - minor
     - The table gives both corners, and the hold bound of FL-6 covers
       every mode and corner.
     - as FL-6
   * - FL-8
     - Only the clock clearance on the adjacent layers was checked, and a
       wrong keep-out file would pass every check.
     - minor
     - Every class's keep-outs are checked against the final GDS. The
       keep-out file itself comes from the class lists, which the stage
       logs by class and count.
     - as FL-1
   * - FL-9
     - "Their load cannot rise over release 2.1's" was not shown.
     - minor
     - Replaced by the measured figures, class by class (runs/23).
     - none needed
   * - FL-10
     - The metal-only check compares DEF text only, does not see the
       database that the timing reads, and does not check what FILLS
       holds.
     - minor
     - FILLS must hold squares on met1 to met5 only. The database and the
       DEF are written in one session; sign-off holds the GDS to the DEF.
     - ``make check-metal-only-faults`` (10 cases)
   * - FL-11
     - The flow runs with 8 threads.
     - note
     - The project runs its stages at 8 threads, and the two sign-off runs
       of release 2.2 side by side at 4 each.
     - none needed
   * - FL-12
     - Without a checkpoint, the release 2.2 clock target checks release
       2.1's database.
     - note
     - ``signoff-r22`` names the checkpoint; kept as a trap in the note.
     - none needed
   * - FL-13
     - Windows start on the 70 um grid from the origin, so the top row is
       640 um tall and no window sits flush with the north or east edge.
     - note
     - As the kit's density script steps them; stated in runs/23.
     - none needed
   * - FL-14
     - The port class held the scan_en and test_mode fanouts.
     - note
     - The port class now keeps the kit's distances.
     - none needed
   * - FL-15
     - A via's keep-out is its whole outline on both metals.
     - note
     - Conservative; kept.
     - none needed
   * - FL-16
     - No test shows that the fill's tiles agree along their edges.
     - note
     - The reader found no overlap or spacing fault within 4 um of every
       tile line in two layouts; ``make check-fill-rules`` checks the
       whole GDS, tile lines included.
     - ``make check-fill-rules``
   * - XT-1
     - On the first trial of the ECO one sample_data register missed hold
       on the crosstalk bound at -0.004 ns. Its pin was not on the list,
       which came from release 2.2's figures, and the ECO had moved the
       cells beside its input wire.
     - serious
     - Every sample_data input now takes a slow delay cell, not only those
       under 20 ps on release 2.2; the next trial passes the bound at both
       grades.
     - ``make check-crosstalk`` at both grades
   * - XT-2
     - The clock targets fail on the trial (dec insertion 3.412 ns, the root
       edge 0.483 ns, the read order 0.057 to 0.076 ns at ff on four
       macros), the plan did not say so, and the larger read buffer slows
       its region net's edge from 0.453 to 0.468 ns.
     - serious
     - The plan gives the figures and the reason each miss needs a new
       tree; the misses are listed in signoff/pending. The larger read
       buffer is left out: on sign-off's parasitics it slowed its region
       net's edge to 0.476 ns and the latest dec sink by 8 ps.
     - ``make check-clocks CLOCK_TARGETS=release_2_3`` on both
       extractions, failing as listed
   * - XT-3
     - The fill stage found the classes again on the ECO's database, which
       has no fill and reads more slack, so 59 of release 2.2's timing
       nets lost their clearance in each mode and the bound's setup at ss
       fell from 0.110 to 0.040 ns.
     - serious
     - The stage takes the union of release 2.2's classes and the ECO's,
       so no net loses its class.
     - ``make check-crosstalk``; the stage logs each class's count
   * - XT-4
     - The plan's table left out the change it takes, named no run, and
       gave the clk0 region wire as 1,547, 1,599 and 1,609 um.
     - moderate
     - The table has the chosen row; the figures are trial layouts from
       release 2.2 and the release's own are in runs/24. The wire is about
       1,600 um (1,599 um of routed segments; 1,609 um along the wire to
       its farthest point).
     - none needed
   * - XT-5
     - The [frozen] table did not keep the clock tree.
     - moderate
     - It keeps it, with the moved region buffer excepted.
     - sign-off's frozen check
   * - XT-6
     - The place limit in ``flow/eco_routing.tcl`` and the Makefile edits
       change the stamps of releases 1.5 to 2.2, which are then rebuilt.
     - moderate
     - The limit acts only where ``site_limits`` is set, which only the
       release 2.3 ECO does. The release run rebuilds every release from a
       clean clone and compares each final DEF with its record.
     - the release run's DEF comparison (runs/24)
   * - XT-7
     - The dec edge limit, the release 2.3 target set and the place limit
       have no planted fault.
     - moderate
     - The target set fails on the release's own layout for the reasons
       listed, while smp passes its 0.50 ns edge beside dec's 0.45 ns.
       Without the place limit the ECO's trial stopped in the placement
       check (DPL-0033, hold9720 outside fifo_band).
     - the release run's clock reports; the trial log
   * - XT-8
     - The kept region of release 2.0 sits in the grade file that any new
       100 MHz layout reads, so a new tree would keep it too.
     - moderate
     - Kept in the grade file with a comment. A new layout of this grade
       must take it out, and its own tree is then held to the rule.
     - ``make check-clock-reach`` on each new layout
   * - XT-9
     - Two listed pins on one driver would resize it twice.
     - minor
     - Every cell of the table becomes a slow one and a slow cell is
       skipped, so a shared driver is resized once.
     - none needed
   * - XT-10
     - The density target kept stale reports and the compare's fault had
       no prerequisite.
     - minor
     - Both reports are file targets that remove their old copies and
       check their last line; the fault depends on release 2.2's report.
     - ``make check-density-compare-faults``
   * - XT-11
     - The clock check runs with the 100 MHz constraints only.
     - minor
     - The tree and its parasitics are the same at both grades and no
       clock figure depends on the period; stated in the plan.
     - none needed
   * - XT-12
     - The plan gave the recovery path's change as 0.5 ns (the slack falls
       by 0.355 ns), left out half the resize table, and a sign-off comment
       miscounted the moved cells.
     - minor
     - Corrected; the counts come from the ECO's change report.
     - none needed
   * - XT-13
     - ``flow/wire_geometry.tcl`` held two procedures that nothing calls,
       and the router warned of three places of DRT-9801 on the trial.
     - note
     - The procedures are gone; the warnings are given in runs/24.
     - none needed
   * - XT-14
     - The commit of the crosstalk check quotes figures of an older working
       copy of release 2.2 (-0.040 ns, 15 endpoints), not the release's
       (-0.046 ns, 25 endpoints).
     - note
     - The plan and runs/24 give the release's figures.
     - none needed
