# Long nets across the bank array collect antenna charge; diodes go in after global routing. At a
# margin of 30% the detailed routing still left 94 violations, and each repair round reroutes.
repair_antennas -iterations 5 -ratio_margin 60
global_connect
