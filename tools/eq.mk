# EQUIVALENCE
# A run takes two to three minutes at either level, so the budget stops a stuck search well
# before it holds up CI. Running out of it fails the check.
EQ_WALL_SECONDS ?= 600
export EQ_WALL_SECONDS
EQ_CHECK = mkdir -p $(dir $(EQ_DIR)) && /usr/bin/time -f '$@: %e s wall, %M kB peak' -a -o $(EQ_DIR).time \
	tools/eqcheck_job.sh 2>&1 | tee $(EQ_DIR).log
