# Synthesis maps the slice against 40% of the period outside at every interface. The
# spine's longer parts, which the layout is repaired against, made synthesis trade the
# slice's internal paths for its short interface logic.
set spine_budgets 0
source [file join [file dirname [info script]] dcoh_slice.sdc]
