Run 08: final flow scripts on the fixed RTL
===========================================

Run 08 placed the RTL of run 05 with the flow scripts as committed in 6ef4b34: strap offsets centred on the core, channel
blockages between the facing macro pairs during global placement and released before detailed placement, and the pin
regions by edge. Every project check of ``make place`` passed, and the early sign-off run on its database passed lock, taps,
exceptions, constrained and sdc in both modes.

::

   worst slack max -47.36
   tns max -1983.27
   worst slack min 14.73

The ten worst paths all end in ``u_builder``. Six start at ``u_region_hash/anchor_hash[135]`` and end at the offer registers,
through the lowest-lane select and a 13-bit subtraction of 7 from the selected lane's position (-44.8 ps). Four start at
``u_prefetch/insert_enable[1]`` and end at ``evt_inserts_dropped`` (-47.4 ps). In ``u_prefetch``, ``m_pf_ready``, which
arrives 450 ps into the cycle, fans out to the 48-bit region base registers (-31.9 ps, 65 endpoints).

Fix: the shingle start of every lane is now formed from the registered beat number before the select, so the select only
ORs precomputed offsets. The builder's drop flags are counted one cycle later, which delays only the counter event. The
region base follows the raised request instead of waiting for ``m_pf_ready``, since the region of a table is never read
for the request's target before acceptance. All twelve bench runs passed after the change (commit after 6ef4b34), and run 09
places it.

The clean checkout of 6ef4b34 ran ``.ci/run`` in 35 min 43 s: the function checks passed (mutants 27 of 30 and 19 of 20,
coverage passing), the flow reached detailed placement, and all floorplan, pin, macro, scan and grid checks passed, with the
grid taking 13.4% of the M6 tracks and 12.9% of the M7 tracks.

Open after this run: clock tree, global routing, hold with a built tree and the fast corner's view of the SRAMs (the flow
reads the SRAM Liberty files a second time for the fast corner and OpenSTA warns that the libraries already exist, so the
fast corner's SRAM arcs were not confirmed).
