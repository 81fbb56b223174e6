Tools checked before the first stage of make signoff
====================================================

``make signoff`` ran the own checks at its end, and their flat-timing step
starts with ``python3 -m pytest``. On a machine with only the installed
tools, Python has no pytest, so the release built both levels for hours
and then failed there. Only ``.ci/run`` installed pytest.

``make signoff`` now starts with ``make tools``. That target installs
pytest with pip and runs ``scripts/check_tools.py``, which fails on any
command, Python module or kit and flow path of the release that is
missing. Where a module is missing it prints the interpreter's own error.

Seen failing
------------

On this machine before pytest was installed (commit 9477f86, working tree
with the new script):

.. code-block:: text

   $ python3 scripts/check_tools.py
   TOOLS MISSING module pytest in /root/.pyenv/versions/3.11.7/bin/python3 (the flat-timing check's own tests): ModuleNotFoundError: No module named 'pytest'
   TOOLS FAIL: 1 missing
   (exit 1)

Again after ``make tools`` had installed pytest, with the Python of a new
virtual environment, which has no pytest:

.. code-block:: text

   $ python3 -m venv /tmp/nopytest_venv
   $ /tmp/nopytest_venv/bin/python scripts/check_tools.py --python /tmp/nopytest_venv/bin/python
   TOOLS MISSING module pytest in /tmp/nopytest_venv/bin/python (the flat-timing check's own tests): ModuleNotFoundError: No module named 'pytest'
   TOOLS FAIL: 1 missing
   (exit 1)

Passing
-------

.. code-block:: text

   $ make tools
   python3 -m pip install --quiet --disable-pip-version-check pytest
   python3 scripts/check_tools.py --python python3 --klayout-python /opt/eda/bin/python3
   TOOLS PASS: 13 commands, 3 modules, 6 kit and flow paths

Not covered: the check looks for each command on the PATH and for the
slang front end in Yosys, but it does not compare tool versions.
