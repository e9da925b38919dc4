# laypnr buffers nets against crosstalk unasked, which no limit of this
# block calls for and which costs routing tracks
set_signoff_parts -noise_cures 0
