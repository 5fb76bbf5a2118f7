# settings of laypnr's own, sourced by the flow after its setup
set_effort normal
