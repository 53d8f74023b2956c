hold_margin: hold repair with a 20 ps margin
============================================

With ``HOLD_SLACK_MARGIN = 20`` the repair after the tree found 17,358 hold endpoints, most of them scan hops from one flop's QN straight to the next flop's SI.
It inserted 14,448 buffers and stopped::

    [ERROR RSZ-0060] Max buffer count reached

Most scan hops sit between 0 and 20 ps above zero hold slack at FF after the tree, so the margin alone set the count.
We lowered the margin to 10 ps, which leaves room for the change from estimated to extracted wires, and freed the RVT ``HB*xp67`` delay cells for repair.
The base run then needed 8,673 delay cells after the tree, with setup at +6.91 ps and hold at +6.66 ps, and the hold cells took 7.31% of the standard-cell area (limit 8%).
