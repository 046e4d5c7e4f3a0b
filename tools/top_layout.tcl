# Router settings of the top

# Leave out the router's noise buffers on nets into and over the slices. No limit asks for them,
# and at the top they took 7,000 buffers and overflowed the spine.
set_signoff_parts -noise_cures 0
