new-user-1: the README followed from a clean clone
===================================================

The repository at 7a55387 was cloned into an empty folder and used as the
README says, with an empty HOME and only PATH, PDK_ROOT, FLOW_HOME and
PYTHON_EXE set::

    env -i HOME=<empty> PATH=$PATH PDK_ROOT=$PDK_ROOT FLOW_HOME=$FLOW_HOME \
        PYTHON_EXE=$PYTHON_EXE bash -c 'make test'

``make test`` passed in 2 min 1 s: the model's 27 self-tests, the eight unit
benches, the four-state check, and the eleven runs with skewed synchronizers
(the top bench's three domain resets among them)::

    Ran 27 tests in 4.355s
    OK
    PASS lookup_path_tb
    XCHECK PASS
    PASS ble_capture_tb core (16 synchronizers skewed)

Nothing had to be changed for it. The same clone also serves CI's dry runs,
which call ``.ci/run`` and so ``make test``, the flow through global
placement and the early sign-off.

Not run from a clean clone in this walk-through: ``make signoff`` and
``make handoff``. Each takes hours (route-8's whole sign-off alone took
7,555 s), and route-9 was built in a checkout that reused route-8's
synthesis and restarted at the clock-tree stage after a fix, so it does not
count as a clean run either. Both wait for the release run.
