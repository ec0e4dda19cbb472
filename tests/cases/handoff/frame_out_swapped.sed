s/(frame_out\[0\])/(frame_out_swap)/
s/(frame_out\[1\])/(frame_out[0])/
s/(frame_out_swap)/(frame_out[1])/
