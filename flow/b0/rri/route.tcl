# hold cells on the DFI inputs
# the hold cells that the clock stage put on the DFI inputs keep 20 to 45 ps more hold slack at FF
# on the extracted top than the check asks for (run 013); after the route stage's repair they are
# taken off down to 12 ps, twice the flow's hold margin, for the final routing and sign-off's
# extraction
set port_hold_trim {dfi_* 12}
