# Top layout settings for laypnr

# Turn off the crosstalk cures
# laypnr's repairs buffer reset nets, block inputs and long wires over hardened blocks against switching neighbours. No limit of the specification asks for that, and on the top it cut the spine buses into thousands of short buffered pieces.
set_signoff_parts -noise_cures 0

# Let the tree builder copy clock gates
# The load-buffer and export clock gates each drive over a thousand flops, so the tree reached them about 260 ps before those flops, and their enables come from ports. Copies placed among their flops are reached later.
set ::clock_tree_options {-clone_clock_gates}
