# Top level before global routing

# Turn off laypnr's cures of nets that neighbours may throw, which buffer
# every net into or over the engines. No limit of the design asks for them,
# and at the top they added over 2,000 buffers. The setting is kept in the
# database for the later stages.
set_signoff_parts -noise_cures 0
