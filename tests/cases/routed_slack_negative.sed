# ==============================================================================
# routed_slack_negative.sed: finish log with negative setup slack at SS
# ==============================================================================

# Deliberately wrong: the functional setup slack at SS read as -3.2 ps.
s/^final slow: setup WNS [-+0-9.]* ps/final slow: setup WNS -3.2 ps/
