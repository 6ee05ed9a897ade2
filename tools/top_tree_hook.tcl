# laypnr hook of the top's clock tree: no skew on purpose

# Build the register groups' trees without looking at the data paths. laypnr's tree
# builder otherwise spends skew on timing, which would undo the balance of the taps
# against the tiles' clock.
set tree_options {-no_timing}
