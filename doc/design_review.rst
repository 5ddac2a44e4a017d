Design review
=============

The plan was read against the requirements by reviewers who had no part in it, once before design work and
once more later. Each row is a fault shown by a concrete case, with the fix now in the specification and the
test or run that covers it. Runs named ``test=...`` are testbench runs. Rows whose covering run belongs to a
later stage (routing, sign-off, ECO) say so.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Round unit 0 held rounds 1 to 5 only, so data blocks 2 and 3 waited 10 cycles: write latency 62 (target
       52), MAC 90 to 95 (target 88)
     - serious
     - each unit runs all ten rounds; unit 0 runs tweak, D0, D1 and unit 1 runs D2, D3, MAC; idle budget 51 and
       84 cycles
     - ``test=latency`` (figures ``write_latency_cycles``, ``mac_latency_cycles`` and their goals)
   * - Both units read key SRAM 0: 12 reads in 10 cycles with tweak and MAC in flight, 8.0 cycles per line
     - serious
     - each unit owns one key SRAM holding K_data, slot A reads on even and slot B on odd cycles, H comes with
       the header
     - ``test=workload`` (goal ``cycles_per_line``) and the lane assertion that no slot waits for its key
   * - An AES-128 operation needs 11 round keys but its slot has 10 read cycles in 20, so 33 reads a line against
       30 and 8.25 cycles per line
     - serious
     - round key 10 is derived from round key 9 by one key-schedule step in the round unit; the SRAMs hold
       round keys 0 to 9 only (220 words)
     - ``test=workload`` and the same lane assertion
   * - Per-lane counts assumed in-order completion: a domain-0 write or a later hit completed before an earlier
       keyed write waiting for a fill, so a FLUSH completed early
     - serious
     - each lane's writes retire in arrival order (bitmap and in-order pointer)
     - message model; ``test=flush_order``
   * - A FLUSH ignored writebacks already in flight, and writeback and fill errors were reported nowhere
     - serious
     - the FLUSH waits for every writeback issued before its walk ended; errors set per-domain flags that the
       next FLUSH of the domain reports
     - message model; ``test=flush_order``, ``test=errors``
   * - Racing writers of a tag word: an update merged between the walk's data read and its clean write was lost
     - serious
     - one interlocked per-set pipeline for every writer; the walk is atomic per set
     - pipeline model; ``test=flush_order``
   * - Valid and dirty bits in the tag SRAM came up random, so the first fill wrote back garbage
     - serious
     - valid and dirty bits are reset flops
     - gate-level runs from random and all-ones starts; ``test=reset_core``
   * - Ports completed transfers for one or two edges after a registered reset asserted
     - serious
     - every handshake is gated within the cycle by the same reset as the logic behind it, and that reset
       reaches every level through the same register stages
     - ``test=reset_core``, ``test=reset_pt``, ``test=reset_both`` with the bench's reset protocol assertion
   * - An asynchronously asserted reset dropped ``in_ready``, ``cpl_valid`` or ``pt_out_valid`` inside the
       neighbour's setup window
     - serious
     - the synchronizers have no asynchronous clear, so assertion is synchronous too; the minimum reset length
       is four edges
     - reset runs; sign-off ``crossings`` and ``timing`` on the synchronizer inputs
   * - Revision B could not be signed off through the revision A limits
     - serious
     - revision B has its own limits, locked when the ECO starts
     - revision B sign-off runs (ECO stage)
   * - Revision A built to 100 ps slew leaves clock pins and transmit-bus wires at 90 ps that the frozen tree
       cannot bring to 75 ps in the ECO
     - serious
     - the revision A constraints limit clock paths to 75 ps, and the transmit bus repeaters are built to 75 ps
       with hold fixed at 10 ps uncertainty
     - sign-off's clock-slew measurement: the routed lane's clock pins at most 56.9 ps at TT (run L16); the
       routed MAC partition's up to 580.5 ps (run M13), on gated clock nets that detour, so the risk stands
       there
   * - Two domains with overlapping MAC regions cached one line twice, and one writeback erased the other's MAC
     - serious
     - tags match on the address alone; a shared bit marks a line updated by a second domain; a FLUSH of either
       domain writes it back
     - ``test=shared``
   * - A failed writeback of a shared line was recorded only against the entry's domain, so the other domain's
       FLUSH reported success
     - serious
     - a writeback error of a shared line is recorded against every domain; a failed fill against the domain of
       each update it drops
     - message model; ``test=errors``
   * - Five writes with a 32 KB stride pinned all four ways of one set, and the fifth hint had no victim and no
       outcome
     - serious
     - a hint with no victim waits in an acceptance-ordered queue outside the set pipeline and retries after
       each merge; its update waits in its lane's queue without blocking other lanes
     - message model; ``test=flush_order``
   * - Write X's MAC waited for a fill when write Y to the same line went to another lane, and Y's MAC could
       merge first
     - serious
     - a lane frees a header only after its MAC update is accepted, the top keeps the address match until then,
       and updates to one MAC line merge in arrival order
     - ``test=flush_order``
   * - The 32 um band between the lane rows broke the 12 um channel limit
     - serious
     - 12 um middle channel and a 20 um south strip, the transmit bus split between them
     - the CI floorplan check; the top's global route
   * - The column beside the distributor could not carry lane 2's inputs and lane 0's outputs
     - serious
     - lanes 0 and 1 send outputs over the distributor into ``u_mac``'s north edge, the line link is 64 bits and
       carries key words
     - the top's global route: its first pass after the tree (run T10) was 338,524 gcell edges short, the
       most in the column beside ``u_mac``'s west edge, so the finding is open (Top level: first placements)
   * - The locked cell counts are twice the estimates, so a netlist three times the estimate passes the size
       check
     - serious
     - not changed: the count is a ceiling against runaway synthesis; the planned size is held by the
       utilization targets and the size table
     - size table in the specification; CI floorplan check
   * - A FLUSH behind domain-0 writes waited forever for MACs that never come
     - minor
     - domain-0 writes retire on their data response
     - ``test=flush_order``
   * - The registered-port rule caught ``scan_en``, ``scan_in``, ``scan_out`` and ``rst_n``
     - minor
     - they are exempt
     - scan shift simulation: passes on the routed lane (run L16); the MAC partition and the top are not
       routed yet
   * - The first transmit beat after ``rst_pt_n`` release was dropped without a rule
     - minor
     - the specification gives the first edge at which ``pt_in_valid`` is taken
     - ``test=reset_pt``
   * - Three lines in flight per lane gave 31.5 to 32.5 cycles per line
     - minor
     - six header slots per lane, from the residency at full load
     - ``test=workload``
   * - ``u_mac``'s south edge was the die edge, leaving no top area for the AXI pins
     - minor
     - the south strip
     - the CI floorplan check
   * - The SRAM pins were placed on a short side
     - minor
     - fixed in the floorplan: pins run along a long side facing the logic
     - the CI floorplan check (macro orientation)
