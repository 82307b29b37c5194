/^unconstrained_endpoints / { $2 = "2134" }
{ print }
