# hold cells on the DFI inputs
# the hold cells that the clock stage put on the DFI inputs keep 20 to 45 ps more hold slack at FF
# on the extracted top than the check asks for (run 013); after the route stage's repair they are
# taken off or made smaller down to 12 ps, twice the flow's hold margin, for the final routing and
# sign-off's extraction
#
# hold cells on the credit inputs
# the top's check of a credit input reads the repack partition's hold requirement at its pin,
# which already counts the partition's own hold cells for the same zero minimum delay, so the two
# levels pad the one path twice: in flat timing of the record run of run 013 the credit paths kept
# 20.6 to 26.7 ps of hold slack at FF, while the top's own check read 9.4 to 15.0 ps and flat
# setup at SS was +13.5 ps on req0_credit, against B0's 20 ps. The top's credit hold cells are
# trimmed down to 3 ps of the top's own check, which leaves flat timing's hold on these paths
# above the flow's 6 ps margin
set port_hold_trim {dfi_* 12 req?_credit 3}
