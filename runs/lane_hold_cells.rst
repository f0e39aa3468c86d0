Lane utilization, hold cells
============================

The routed lane reads 56.14% utilization, over the 56.0% that ``scripts/check_targets.py`` allows.
The cause is the hold repair. Of the lane's 6,308.6 um2 of standard cells at global route, 268.9 um2
are 3,688 hold buffers, nearly all ``BUFx2`` (3,277 inserted after the clock tree and 411 after global
route), and most of them sit on the macros' input pins. The flow bans every ``*xp*`` cell of the kit,
which the platform does by default, and with them the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
so the repair can only stack the smallest buffer.

Trial
-----

The lane's clock tree and global route were run again from its placed database (``3_place.odb`` of
the base build, which the release run rebuilds exactly), in a scratch folder, with every ``*xp*`` cell
still banned except the delay cells::

   *x1p*_ASAP7* A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7*
   X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

OpenSTA's patterns take ``*`` and ``?`` only, so the list names the first letter of every family of
``*xp*`` cells in the kit's libraries (A, HA, I, M, N, O and X) and leaves out ``HB``. A first trial with
bracketed ranges matched nothing and let every ``*xp*`` cell in, and its clock tree used 101
``INVxp67`` dummy loads, so it is not counted here.

.. list-table::
   :header-rows: 1

   * - global route of the lane
     - base build
     - delay cells allowed
   * - hold buffers after the clock tree and after global route
     - 3,277 and 411
     - 1,576 and 274
   * - hold cells
     - 3,686 ``BUFx2``, 2 ``BUFx3``
     - 1,835 ``HB4xp67``, 5 ``HB1xp67``, 10 ``BUFx2``
   * - hold cell area
     - 268.9 um2
     - 188.3 um2
   * - standard-cell area
     - 6,308.6 um2
     - 6,199.8 um2
   * - utilization
     - 56.14%
     - 55.17%
   * - setup after the repair at global route (flow estimate, 0 margin)
     - +0.5 ps
     - +0.1 ps
   * - hold after the repair (10 ps margin)
     - met
     - met

No other ``*xp*`` cell was used. The trial stopped at global route. It was not routed, and no
sign-off run judged it.

What adopting it takes
----------------------

The change is one line of the lane's flow settings, but it rebuilds the lane from its clock tree,
its two ECO rounds and sign-off runs, and then the top's ECO round and sign-off on the lane's new
timing views, and it makes the release run (``runs/release.rst``) start again for the lane and the
top. The delay cells' slew and the pins' access must then pass the lane's own sign-off. It was not
adopted while the release run of the current design was under way.
