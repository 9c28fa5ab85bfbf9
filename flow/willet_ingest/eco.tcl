# Ingest partition ECO settings

# The second stepping leaves this partition as it is.
set eco_frozen {all}
