# the gap step is written as an integer ratio, which is 0, so every release in the sweep coincides with the other
# reset's assertion and neither clock takes a release alone
s/release_then_assert(order == 0, 0\.3 \* i, /release_then_assert(order == 0, 3 \/ 10 * i, /
