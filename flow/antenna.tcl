# Long nets across the bank array collect antenna charge; diodes go in after global routing.
repair_antennas -iterations 5 -ratio_margin 30
global_connect
