#!/usr/bin/env bash
# Model arithmetic checks

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
status=0

# run the clean cross-check, which must pass
echo "model check: clean run"
if "$python" model/check_arithmetic.py; then
    echo "model check: clean run passed"
else
    echo "model check: clean run FAILED"
    status=1
fi

# plant one wrong result, which the check must catch
echo "model check: planted run"
"$python" model/check_arithmetic.py --plant --count 2000
planted=$?
if [ "$planted" -eq 1 ]; then
    echo "model check: planted run failed as it must"
else
    echo "model check: planted run exited $planted, expected 1"
    status=1
fi

# keep the committed lane vectors in step with the model
echo "model check: lane vectors"
if "$python" tests/cases/gen_lane_vectors.py --check; then
    echo "model check: lane vectors match the model"
else
    echo "model check: lane vectors differ from the model"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "MODEL CHECKS PASS"
else
    echo "MODEL CHECKS FAIL"
fi
exit "$status"
