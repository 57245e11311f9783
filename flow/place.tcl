# Moquegua-MCT placement hook

# Connect new cells to the supplies
# Port, repair and timing buffers come without supply connections, and the flow connects them only at its final report.
global_connect
