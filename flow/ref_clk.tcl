# Reference clock buffer outside the PLL keep-out

# ref_clk enters on the bottom edge just left of the keep-out, and one buffer there drives the
# PLL pin, so the pin sees that buffer's edge, within the PLL's 40 ps limit. The buffer is kept
# from the placer's removal of synthesis buffers and from resizing.
set buffer [insert_buffer -net ref_clk -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name u_ref_clk_buffer -net_name ref_clk_pll]
set_dont_touch $buffer
