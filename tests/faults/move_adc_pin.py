# Deliberate test bug: an ADC pin moved to the north edge
#
# Run inside OpenROAD: openroad -python -exit tests/faults/move_adc_pin.py DATABASE
# The database is rewritten in place, so give it a copy.

import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
die = block.getDieArea()

# Move adc_data[0] to the middle of the north edge
term = block.findBTerm("adc_data[0]")
pin = term.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
for old in list(pin.getBoxes()):
    odb.dbBox.destroy(old)
x = (die.xMin() + die.xMax()) // 2
odb.dbBox.create(pin, layer, x - width // 2, die.yMax() - height, x + width - width // 2, die.yMax())
print(f"moved adc_data[0] to ({x / block.getDbUnitsPerMicron():.2f}, {die.yMax() / block.getDbUnitsPerMicron():.2f})")

odb.write_db(db, path)
