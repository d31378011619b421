# The PLL case with the two phases at 100 MHz
FREQUENCY PORT "ref" 25.000000 MHz;
FREQUENCY NET "fast" 100.000000 MHz;
FREQUENCY NET "late" 100.000000 MHz;
FREQUENCY NET "slow" 80.000000 MHz;
