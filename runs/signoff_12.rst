Sign-off 12: the top aimed 13 ps after the partitions' earliest clock pin
==========================================================================

This run continues the build of ``runs/signoff_11.rst`` at commit ``3134dac``. It changes two
things at the top. The clock plan aims the spine 13 ps after the partitions' earliest clock pin
instead of 25 ps, and the third ECO round puts a BUFx2 on each hold endpoint pin that its
repair leaves below 0 ps. ``make signoff SIGNOFF_ARGS=--record`` was started again on the same
build at 06:18, so the partition's stages did not run again, its sign-off ran again, and the
top ran from its tree stage.

The tree stage's estimate put the spine 20.9 ps earlier than on ``signoff_11`` (the line's
granularity moved it further than the 12 ps of the aim):

.. code-block:: text

   clock_plan: spine aimed -25.5 ps after the partitions' mean, 13.0 ps after their earliest pin, before routing's 41.0 ps
   clock_plan: spine flops at 540.4 ps against 563.5 ps, tree moved from clock_line_9_net to clock_line_8_net
   clock_plan: spine flops                   1655 pins   528.8   560.8   575.0 ps
   clock_plan: partition flops near 548.0 ps

The run had not ended when this record was written. Its results follow below when it has.
