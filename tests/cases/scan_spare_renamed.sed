# spare flop 0 renamed, so that an unchained flop is no longer a spare
s/\bspare_0_flop\b/unchained_0_flop/
