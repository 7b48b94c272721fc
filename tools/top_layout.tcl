# Settings of laypnr itself for the top level, sourced by the top's clock tree hook and
# kept in the database from there on.

# laypnr buffers nets into and over hardened blocks for sharper edges against crosstalk,
# which no limit asks for. At this top that took about 5,000 buffers at global routing.
set_signoff_parts -noise_cures 0
