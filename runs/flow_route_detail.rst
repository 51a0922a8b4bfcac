First detailed route
====================

Run route-2 routed the grt-6 database (flow commit ``8a44ddb``) on met1 to
met4 with 8 threads, bounded at 8 passes and without antenna repair after it. It
took 56 minutes. Filler cells, the final database and the GDS followed in under
two minutes; no metal density fill was added, because the flow's
``USE_FILL`` is off and the sign-off's DRC deck leaves density out.

The violation count after each pass::

   [INFO DRT-0199]   Number of violations = 74610.
   [INFO DRT-0199]   Number of violations = 48134.
   [INFO DRT-0199]   Number of violations = 44436.
   [INFO DRT-0199]   Number of violations = 19090.
   [INFO DRT-0199]   Number of violations = 11552.
   [INFO DRT-0199]   Number of violations = 8698.
   [INFO DRT-0199]   Number of violations = 7345.
   [INFO DRT-0199]   Number of violations = 6632.
   [INFO DRT-0199]   Number of violations = 5808.

Of the 5,808 that remain, 5,174 are shorts (1,784 on met2, 1,532 on met1, 1,298
on met3, 560 on met4) and 634 metal spacing. Summed on a 200 um grid they lie
where global routing left its overflow: in the east half of the band around the
list and history macros and the tracker (up to 316 per square), in the corridor
along the south row's east end, and in the 60 um channel of the north row.
Wire lengths are 1,342,931 um on met1, 1,232,398 um on met2, 929,744 um on met3
and 349,176 um on met4, with 597,906 vias, so met4 is the least used layer.

The count was still falling by 10 to 15% a pass when the bound stopped it. The
route is not clean, and every check that reads it (routing, DRC, LVS, antennas,
parasitics and timing) judges a layout with these shorts.

What the next pass needs:

- Less demand on met1 and met2 in the east half, where met4 has room: a global
  route that prefers met3 and met4 for long nets, or lower cell density around
  the list and history macros.
- The repair and antenna steps after global routing, which are out of the flow
  because 11 cells of the same nets found no legal site (Global route
  congestion).
- More passes of detailed routing once the overflow is lower.
