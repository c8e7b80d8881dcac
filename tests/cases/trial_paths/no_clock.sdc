# Bad input of the placed path report: no clock, so no endpoint is timed
