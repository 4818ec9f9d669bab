Global route left to its iterations
===================================

The global route of run 012 (commit ``850561c``, 10 % track reserve above M3)
was left to run its 30 extra iterations to see whether the overflow in the
pin channels would clear. The router reports its congestion every five
iterations; total overflow from those reports
(``flow/scripts/congestion_map.py``):

.. list-table::
   :header-rows: 1

   * - Extra iterations
     - 5
     - 10
     - 15
     - 20
     - 25
   * - Overflow
     - 3,337
     - 1,395
     - 811
     - 1,328
     - 728

After the thirtieth iteration the router took the non-default rule off the
clock root net and started another 30::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_regs
   [INFO GRT-0102] Start extra iteration 1/30

The run was stopped there, 2 hours 20 minutes after pin access ended. The
overflow stopped falling after about 15 iterations. At iteration 25 most of
what is left is in and above the channel of pair 1 (x 177 to 190 um, the low
halves of banks 2 and 3), on the macro read data of the north row
(``low_1_data``, 568 of the named entries) and the bank write buses (298)::

   y\x     80    120    160    200    240    320
   120      7      4     48      0      0      0
   100     28     40    152      1      1      0
    80     21      3     38      0      3      0
    60     12      0     39      0      9      9
    40     20      5    126      0     17     16
    20     14     12     81      0      3      0
     0     12      0      7      0      0      0

So global routing does not converge on this floorplan with the flow's
settings, and no detailed route was started. What we would try next, in this
order: let global routing finish with the overflow left
(``-allow_congestion``) and judge whether detailed routing clears it, since
728 overflowed tracks are about 0.1 % of the capacity; widen the pin channels
or the band over pair 1, which costs depth in the band because utilization
is fixed at 43 %; and move the depth selects of the read data (the
``low_1_data`` multiplexers) next to the macros' pins.
