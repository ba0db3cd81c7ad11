placement_check: the largest build dictionary that always places
================================================================

`python3 model/check_placement.py` places 2,000 random dictionaries of each size with the host's two-choice rule (first bucket if it has room, else the second, with the first marked overflow) and counts those that do not place. It was written to check the specification's first figure of 1,024 values, and it failed on it:

.. code-block:: text

      size  dictionaries  failed
       512         2000        0
       768         2000       24
      1024         2000      477
      1536         2000     2000
      2048         2000     2000
   477 dictionaries of 1024 values did not place
   PLACEMENT CHECK FAILED

The rule takes the first bucket whenever it has room, so buckets fill unevenly, and at 1,024 values (half of the 2,048 slots) about a quarter of the dictionaries have some value whose two buckets are both full. The specification now states 512 values as the largest build dictionary that the reference placement always loaded, and the check holds that figure. A larger dictionary can still be used when its placement succeeds: the bench's big_dictionary run loads one of 1,024 values that placed.
