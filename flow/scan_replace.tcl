# scan flops
# Flops become scan flops here, ahead of the power grid, because scan_replace
# stops on this kit once the grid is built.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
