import sys
from pathlib import Path

# Let "python3 -m unittest" find the model from model/ as well as from the tests.
for folder in (Path(__file__).resolve().parent, Path(__file__).resolve().parents[1]):
    if str(folder) not in sys.path:
        sys.path.insert(0, str(folder))
